.PHONY: check-isolation check-isolation-bad check-isolation-front-bad

# operand isolation of the lanes, from gate-level activity of the routed netlist
# registers start at 0, as in the power check. The narrow run has ranges below 32, so lane 1 lies beyond the
# range in the last pass of several frames.
CHECK_ISOLATION_NETLIST ?= $(FLOW_DIR)/6_final.v
CHECK_ISOLATION = python3 scripts/check_isolation.py
ISOLATION_RUNS = idle narrow
ISOLATION_DIR = $(CHECKS_DIR)/isolation/$(basename $(notdir $(CHECK_ISOLATION_NETLIST)))
ISOLATION_BAD_DIR = $(CHECKS_DIR)/isolation_bad
ISOLATION_FRONT_BAD_DIR = $(CHECKS_DIR)/isolation_front_bad

# the sums hold the netlist's path and content, so another netlist of the same name reruns the runs
define isolation_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(ISOLATION_DIR)/netlist.sum: FORCE
	$(call isolation_sum,$(CHECK_ISOLATION_NETLIST))

$(ISOLATION_BAD_DIR)/netlist.sum: FORCE
	$(call isolation_sum,$(CHECK_ISOLATION_NETLIST) tests/cases/isolation_lane1_enable.sed)

$(ISOLATION_FRONT_BAD_DIR)/netlist.sum: FORCE
	$(call isolation_sum,$(CHECK_ISOLATION_NETLIST) tests/cases/isolation_lane1_front.sed)

define isolation_rules
$(1)/probe.sv: $(2) $(1)/netlist.sum scripts/check_isolation.py
	@mkdir -p $$(@D)
	$(CHECK_ISOLATION) probe --netlist $(2) --liberty $(POWER_LIB_FILES) --scope $(BENCH_TOP).dut \
	  --probe $$@.new --map $(1)/map.json
	mv $$@.new $$@

$(1)/%.vcd: $(2) $(1)/netlist.sum $(1)/probe.sv $(BENCH_FILES) $(CELL_MODELS)
	timeout 1800 $(CHECK_SIM) +define+FUNCTIONAL -nospecify --x-initial 0 --top $(BENCH_TOP) --top isolation_probe \
	  $(CELL_MODELS) $(SRAM_MODELS) $(2) $(BENCH_FILES) $(1)/probe.sv +test=$$* +isolation_vcd=$$@.new \
	  > $(1)/$$*.log 2>&1; grep -E '^(test|BENCH)' $(1)/$$*.log; grep -q '^BENCH ' $(1)/$$*.log
	mv $$@.new $$@
endef

$(eval $(call isolation_rules,$(ISOLATION_DIR),$(CHECK_ISOLATION_NETLIST)))
$(eval $(call isolation_rules,$(ISOLATION_BAD_DIR),$(ISOLATION_BAD_DIR)/netlist.v))
$(eval $(call isolation_rules,$(ISOLATION_FRONT_BAD_DIR),$(ISOLATION_FRONT_BAD_DIR)/netlist.v))

define isolation_measure
	$(CHECK_ISOLATION) measure --map $(1)/map.json \
	  $(foreach run,$(ISOLATION_RUNS),--run $(run) $(1)/$(run).vcd $(1)/$(run).log) > $(1)/check_isolation.log 2>&1; \
	  status=$$?; grep -E '^(run|lane|isolated|front|FIGURE|PASS|FAIL)' $(1)/check_isolation.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(1)/check_isolation.log
endef

check-isolation: $(foreach run,$(ISOLATION_RUNS),$(ISOLATION_DIR)/$(run).vcd)
	$(call isolation_measure,$(ISOLATION_DIR))

# lane 1 with the enable of its three operand clock gates tied to 1 must fail, and lane 0 must not
$(ISOLATION_BAD_DIR)/netlist.v: $(CHECK_ISOLATION_NETLIST) $(ISOLATION_BAD_DIR)/netlist.sum
	sed -f tests/cases/isolation_lane1_enable.sed $< > $@.new
	test $$(( $$(grep -c "\.GATE(1'b1)" $@.new) - $$(grep -c "\.GATE(1'b1)" $<) )) -eq 3
	mv $@.new $@

check-isolation-bad: $(foreach run,$(ISOLATION_RUNS),$(ISOLATION_BAD_DIR)/$(run).vcd)
	! ($(call isolation_measure,$(ISOLATION_BAD_DIR)))
	grep -q '^FAIL lane 1: [0-9]* toggles on [0-9]* nets while isolated' $(ISOLATION_BAD_DIR)/check_isolation.log
	! grep -q '^FAIL lane 0' $(ISOLATION_BAD_DIR)/check_isolation.log
	@echo "the isolation check refuses lane 1 with its operand gates always enabled"

# lane 1 with every one of its isolation cells held open must fail the front bar alone, and lane 0 must not fail
ISOLATION_FRONT_CELL = '\\g_lane\[1\]\.u_lane\.g_isolate\.[a-z_]*\.g_bit\[[0-9]*\]\.u_and '

$(ISOLATION_FRONT_BAD_DIR)/netlist.v: $(CHECK_ISOLATION_NETLIST) $(ISOLATION_FRONT_BAD_DIR)/netlist.sum
	sed -f tests/cases/isolation_lane1_front.sed $< > $@.new
	cells=$$(grep -c $(ISOLATION_FRONT_CELL) $<); test $$cells -gt 0 && \
	  test $$(( $$(grep -c "\.A(1'b1)" $@.new) - $$(grep -c "\.A(1'b1)" $<) )) -eq $$cells
	mv $@.new $@

check-isolation-front-bad: $(foreach run,$(ISOLATION_RUNS),$(ISOLATION_FRONT_BAD_DIR)/$(run).vcd)
	! ($(call isolation_measure,$(ISOLATION_FRONT_BAD_DIR)))
	grep -q '^FAIL lane 1: front nets toggle [0-9.]* times per net and cycle beyond the range' \
	  $(ISOLATION_FRONT_BAD_DIR)/check_isolation.log
	! grep -q '^FAIL lane 1: [0-9]* toggles on' $(ISOLATION_FRONT_BAD_DIR)/check_isolation.log
	! grep -q '^FAIL lane 0' $(ISOLATION_FRONT_BAD_DIR)/check_isolation.log
	@echo "the isolation check refuses lane 1 with its isolation cells always open"
