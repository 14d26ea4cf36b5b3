.PHONY: check-assert-startup check-assert-bad check-assert-startup-bad

# rtl assertions from a random start
# only the design starts from random two-state values, and the bench keeps four states. A run passes with
# exit 0, no error line and BENCH PASS as its verdict. The note of the two-state trial must be in the log, so
# that a run which fell back to four states cannot pass.
ASSERT_TESTS = regs narrow
ASSERT_SEEDS = 1 2 3 4 5 6 7 8
ASSERT_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ASSERT_DIR = $(CHECKS_DIR)/assert

define assert_runs
	failed=0; \
	for test in $(2); do for seed in $(3); do \
	  log=$(4)/$$test.$$seed.log; \
	  timeout 900 $(CHECK_SIM) +define+FUNCTIONAL --two-state=random:$$seed --two-state-module $(DESIGN_NAME) \
	    --top $(BENCH_TOP) tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_and2_1.v tests/models/sg13g2_tie.v $(SRAM_MODELS) $(1) $(BENCH_FILES) \
	    +test=$$test +period_ns=$(ASSERT_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  errors=$$(grep -c '^ERROR: ' $$log); verdict=$$(grep '^BENCH' $$log | tail -1); \
	  echo "test=$$test seed=$$seed: exit $$status, $$errors errors, $${verdict:-no verdict}"; \
	  grep -A1 '^ERROR: ' $$log | head -4; \
	  grep -q '^poppy: note: --two-state' $$log && test $$status -eq 0 && test $$errors -eq 0 \
	    && test "$$verdict" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; done; \
	echo "$$failed runs failed"; test $$failed -eq 0
endef

check-assert-startup: $(VERILOG_FILES) $(BENCH_FILES)
	@rm -rf $(ASSERT_DIR) && mkdir -p $(ASSERT_DIR)
	@$(call assert_runs,$(VERILOG_FILES),$(ASSERT_TESTS),$(ASSERT_SEEDS),$(ASSERT_DIR))

# an input queue that stays ready when full must fire its assertion
ASSERT_BAD_FILE = rtl/asw_pix_in.sv
ASSERT_BAD_DIR = $(CHECKS_DIR)/assert_bad
ASSERT_BAD_COPY = $(ASSERT_BAD_DIR)/$(notdir $(ASSERT_BAD_FILE))

check-assert-bad: $(VERILOG_FILES) $(BENCH_FILES) tests/cases/assert_fifo_full.sed
	@rm -rf $(ASSERT_BAD_DIR) && mkdir -p $(ASSERT_BAD_DIR)
	sed -f tests/cases/assert_fifo_full.sed $(ASSERT_BAD_FILE) > $(ASSERT_BAD_COPY)
	! cmp -s $(ASSERT_BAD_FILE) $(ASSERT_BAD_COPY)
	@! ($(call assert_runs,$(patsubst $(ASSERT_BAD_FILE),$(ASSERT_BAD_COPY),$(VERILOG_FILES)),narrow,1,$(ASSERT_BAD_DIR)))
	grep -q '^ERROR: $(ASSERT_BAD_COPY):[0-9]*: fifo pushed while full' $(ASSERT_BAD_DIR)/narrow.1.log
	@echo "the input queue assertion fires on the broken copy"

# the scheduler's checks without their reset flag must fire in the first two cycles for some seed
# the log gives times in ps, so two cycles are 2000 times the period in ns.
ASSERT_EARLY_FILE = rtl/asw_sched.sv
ASSERT_EARLY_DIR = $(CHECKS_DIR)/assert_startup_bad
ASSERT_EARLY_COPY = $(ASSERT_EARLY_DIR)/$(notdir $(ASSERT_EARLY_FILE))

check-assert-startup-bad: $(VERILOG_FILES) $(BENCH_FILES) tests/cases/assert_startup_unqualified.sed
	@rm -rf $(ASSERT_EARLY_DIR) && mkdir -p $(ASSERT_EARLY_DIR)
	sed -f tests/cases/assert_startup_unqualified.sed $(ASSERT_EARLY_FILE) > $(ASSERT_EARLY_COPY)
	! cmp -s $(ASSERT_EARLY_FILE) $(ASSERT_EARLY_COPY)
	@! ($(call assert_runs,$(patsubst $(ASSERT_EARLY_FILE),$(ASSERT_EARLY_COPY),$(VERILOG_FILES)),$(ASSERT_TESTS),$(ASSERT_SEEDS),$(ASSERT_EARLY_DIR)))
	cat $(ASSERT_EARLY_DIR)/*.log | awk '/^ERROR: .*asw_sched.sv:[0-9]+: / { getline; if ($$1 == "Time:" && $$2 < 2000 * $(ASSERT_PERIOD_NS)) early++ } \
	  END { print early + 0, "scheduler assertion failures in the first two cycles"; exit early == 0 }'
	@echo "the start-up check finds the unqualified scheduler checks"
