.PHONY: bench-bad bench-bad-revision

# bench runs against bad copies of the rtl
# Each case is a sed script on one RTL file, the bench run that must catch it and the failure line that it
# must print.
BENCH_BAD_DIR = $(BUILD_DIR)/bench_bad
BENCH_BAD_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_BAD_CASES = clear_both_cycles clear_beats_event clear_second_cycle clear_taken_held reset_edge_late \
  reset_keeps_early busy_late axi_reset_clears revision_value revision_slverr port_live_pixel port_live_disparity \
  port_live_read

# error flags' clear
bench_bad_file_clear_both_cycles = asw_pix_in.sv
bench_bad_run_clear_both_cycles = align
bench_bad_line_clear_both_cycles = clear of 0x04, sof_early event 0 clk edges from its edge: 0x04 reads 0x0000001b, expected 0x0000001f

bench_bad_file_clear_beats_event = asw_pix_in.sv
bench_bad_run_clear_beats_event = align
bench_bad_line_clear_beats_event = clear of 0x08, sof_missing event 0 clk edges from its edge: status 0x00000017 on the aclk edge after the write, expected 0x0000001f

bench_bad_file_clear_second_cycle = asw_pix_in.sv
bench_bad_run_clear_second_cycle = align
bench_bad_line_clear_second_cycle = clear of 0x04, sof_early event -2 clk edges from its edge: status 0x0000001f on the aclk edge after the write, expected 0x0000001b

# clears back to back
bench_bad_file_clear_taken_held = asw_pix_in.sv
bench_bad_run_clear_taken_held = regs
bench_bad_line_clear_taken_held = clears 6 clk edges apart, sof_missing event 0 clk edges from the first, frame end at 0: status 0x0000000a after edge 6, expected 0x00000002

# resets
bench_bad_file_reset_edge_late = asw_pix_in.sv
bench_bad_run_reset_edge_late = core_reset
bench_bad_line_reset_edge_late = status read 3 clk edges after rst_n fell: 0x00000010, expected 0x00000000

bench_bad_file_reset_keeps_early = asw_pix_in.sv
bench_bad_run_reset_keeps_early = core_reset
bench_bad_line_reset_keeps_early = status in the core reset: 0x04 reads 0x00000004, expected 0x00000000

bench_bad_file_axi_reset_clears = asw_pix_in.sv
bench_bad_run_axi_reset_clears = axi_reset
bench_bad_line_axi_reset_clears = status after the clear across aresetn: 0x04 reads 0x00000010, expected 0x00000018

# handshake outputs live on the edge where their domain's reset acts
bench_bad_file_port_live_pixel = cutbank_asw.sv
bench_bad_run_port_live_pixel = core_reset
bench_bad_line_port_live_pixel = pixel port, rst_n alone, edge f+3 (clk edge 46790): a pixel with pix_in_sof completed on an edge where the core reset acts

bench_bad_file_port_live_disparity = cutbank_asw.sv
bench_bad_run_port_live_disparity = core_reset
bench_bad_line_port_live_disparity = disparity port, rst_n alone, edge f+3 (clk edge 48912): an output word completed on an edge where the core reset acts

bench_bad_file_port_live_read = cutbank_asw.sv
bench_bad_run_port_live_read = axi_reset
bench_bad_line_port_live_read = AXI4-Lite port, aresetn alone, edge e+4 (clk edge 28364): a read response completed on an edge where the AXI4-Lite reset acts

# busy between back-to-back frames
bench_bad_file_busy_late = asw_pix_in.sv
bench_bad_run_busy_late = backpressure
bench_bad_line_busy_late = back-to-back poll 2 clk edges after the last frame end: status 0x00000012, expected 0x00000013

# revision
# the value case reads the previous release number, so a release that changes the number changes this case's
# script and line with it
bench_bad_file_revision_value = asw_revision.sv
bench_bad_run_revision_value = regs
bench_bad_line_revision_value = reset value: 0x30 reads 0x00000016, expected 0x00000017

bench_bad_file_revision_slverr = asw_regs.sv
bench_bad_run_revision_slverr = regs
bench_bad_line_revision_slverr = write of 0x00000000 to 0x30 answered 2, expected 0

BENCH_BAD_TIES = tests/models/sg13g2_tie.v

# one case: the copy must differ, and its run must fail with the case's line
define bench_bad_case
	dir=$(BENCH_BAD_DIR)/$(1); copy=$$dir/$(bench_bad_file_$(1)); log=$$dir/$(bench_bad_run_$(1)).log; \
	rm -rf $$dir && mkdir -p $$dir && sed -f tests/cases/bench_$(1).sed rtl/$(bench_bad_file_$(1)) > $$copy; \
	if cmp -s rtl/$(bench_bad_file_$(1)) $$copy; then \
	  echo "$(1): NOT CAUGHT, the copy of $(bench_bad_file_$(1)) is unchanged"; failed=$$((failed + 1)); \
	else \
	  timeout 600 $(CHECK_SIM) +define+FUNCTIONAL --top $(BENCH_TOP) tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_and2_1.v $(BENCH_BAD_TIES) \
	    $(SRAM_MODELS) $(patsubst rtl/$(bench_bad_file_$(1)),$$copy,$(VERILOG_FILES)) $(BENCH_FILES) \
	    +test=$(bench_bad_run_$(1)) +period_ns=$(BENCH_BAD_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep '^BENCH' $$log | tail -1); \
	  if { test $$status -ne 0 || test "$$verdict" != "BENCH PASS"; } \
	    && grep '^FAIL cycle [0-9]*: ' $$log | grep -qF -- '$(bench_bad_line_$(1))'; then \
	    echo "$(1): caught by test=$(bench_bad_run_$(1)), exit $$status, $${verdict:-no verdict}"; \
	  else \
	    echo "$(1): NOT CAUGHT by test=$(bench_bad_run_$(1)), exit $$status, $${verdict:-no verdict}, see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	fi;
endef

bench-bad: $(VERILOG_FILES) $(BENCH_FILES) $(BENCH_BAD_TIES) $(foreach case,$(BENCH_BAD_CASES),tests/cases/bench_$(case).sed)
	@test -n "$(BENCH_TOP)" && test -n "$(BENCH_FILES)" || { echo "design.json names no bench"; exit 1; }
	@failed=0; \
	$(foreach case,$(BENCH_BAD_CASES),$(call bench_bad_case,$(case))) \
	echo "$$failed of $(words $(BENCH_BAD_CASES)) bad copies not caught"; test $$failed -eq 0

# sign-off's own bench on a copy of the rtl whose revision reads the previous release number
# The copy has its own design file and a copy of the sign-off configuration that names it, so that the bench
# runs exactly as sign-off runs it. Sign-off must fail, and every failing run must print a revision failure.
BENCH_BAD_REVISION_DIR = $(BENCH_BAD_DIR)/revision
BENCH_BAD_REVISION_OUT = $(BUILD_DIR)/signoff/bench_bad_revision
BENCH_BAD_REVISION_LOG = $(BENCH_BAD_REVISION_DIR)/signoff.log

bench-bad-revision: $(VERILOG_FILES) $(BENCH_FILES) design.json signoff/cutbank_asw.toml tests/cases/bench_revision_value.sed
	rm -rf $(BENCH_BAD_REVISION_DIR)
	mkdir -p $(BENCH_BAD_REVISION_DIR)
	cp --parents $(VERILOG_FILES) $(BENCH_BAD_REVISION_DIR)/
	sed -f tests/cases/bench_revision_value.sed rtl/asw_revision.sv > $(BENCH_BAD_REVISION_DIR)/rtl/asw_revision.sv
	! cmp -s rtl/asw_revision.sv $(BENCH_BAD_REVISION_DIR)/rtl/asw_revision.sv

	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(BENCH_BAD_REVISION_DIR)
	sed 's|^design = "design.json"$$|design = "$(BENCH_BAD_REVISION_DIR)/design.json"|' signoff/cutbank_asw.toml \
	  > $(BENCH_BAD_REVISION_DIR)/cutbank_asw.toml
	test $$(diff signoff/cutbank_asw.toml $(BENCH_BAD_REVISION_DIR)/cutbank_asw.toml | grep -c '^>') -eq 1

	signoff run $(BENCH_BAD_REVISION_DIR)/cutbank_asw.toml --only design,bench -j $(CHECK_THREADS) \
	  --out $(BENCH_BAD_REVISION_OUT) > $(BENCH_BAD_REVISION_LOG) 2>&1; status=$$?; \
	  cat $(BENCH_BAD_REVISION_LOG); test $$status -eq 1
	tail -1 $(BENCH_BAD_REVISION_LOG) | grep -q '^SIGNOFF FAIL\b'
	failing=$$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  checks = report["checks"]; assert checks["design"]["status"] == "pass", "design check failed"; \
	  print(" ".join(item["name"] for item in checks["bench"]["items"] if item["status"] != "pass"))' \
	  $(BENCH_BAD_REVISION_OUT)/report.json) || exit 1; \
	  test -n "$$failing" || { echo "no bench item failed"; exit 1; }; \
	  for name in $$failing; do \
	    log=$(BENCH_BAD_REVISION_OUT)/bench/$${name/\//.}.log; \
	    case $$name in run/*) ;; *) echo "$$name failed, which is not a run"; exit 1;; esac; \
	    grep '^FAIL cycle [0-9]*: ' $$log | grep -E 'revision|: 0x30 ' || { echo "$$name: no revision failure in $$log"; exit 1; }; \
	    test $$(grep '^FAIL cycle [0-9]*: ' $$log | grep -cvE 'revision|: 0x30 | of 0x30 gave |further failures are only counted$$') -eq 0 \
	      || { echo "$$name: failures other than the revision in $$log"; exit 1; }; \
	  done; \
	  echo "sign-off's bench fails on the revision reads in $$failing"
