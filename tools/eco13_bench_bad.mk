.PHONY: eco13-bench-bad

# bench runs of release 1.3 against bad copies of its RTL
# The including makefile sets ECO13_SRC to the patched source folder and lists the patched files in
# ECO13_VERILOG_FILES and ECO13_BENCH_FILES. Each case is a sed script on one RTL file, the bench run that
# must catch it and the failure line that it must print.
ECO13_BAD_DIR = $(ECO13_SRC)/../bench_bad
ECO13_BAD_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ECO13_BAD_CASES = clear_both_cycles clear_beats_event clear_second_cycle clear_taken_held reset_edge_late \
  reset_keeps_early busy_late axi_reset_clears revision_value revision_slverr

# error flags' clear
eco13_bad_file_clear_both_cycles = asw_pix_in.sv
eco13_bad_run_clear_both_cycles = align
eco13_bad_line_clear_both_cycles = clear of 0x04, sof_early event 0 clk edges from its edge: 0x04 reads 0x0000001b, expected 0x0000001f

eco13_bad_file_clear_beats_event = asw_pix_in.sv
eco13_bad_run_clear_beats_event = align
eco13_bad_line_clear_beats_event = clear of 0x08, sof_missing event 0 clk edges from its edge: status 0x00000017 on the aclk edge after the write, expected 0x0000001f

eco13_bad_file_clear_second_cycle = asw_pix_in.sv
eco13_bad_run_clear_second_cycle = align
eco13_bad_line_clear_second_cycle = clear of 0x04, sof_early event -2 clk edges from its edge: status 0x0000001f on the aclk edge after the write, expected 0x0000001b

# clears back to back
eco13_bad_file_clear_taken_held = asw_pix_in.sv
eco13_bad_run_clear_taken_held = regs
eco13_bad_line_clear_taken_held = clears 6 clk edges apart, sof_missing event 0 clk edges from the first, frame end at 0: status 0x0000000a after edge 6, expected 0x00000002

# resets
eco13_bad_file_reset_edge_late = asw_pix_in.sv
eco13_bad_run_reset_edge_late = core_reset
eco13_bad_line_reset_edge_late = status read 3 clk edges after rst_n fell: 0x00000010, expected 0x00000000

eco13_bad_file_reset_keeps_early = asw_pix_in.sv
eco13_bad_run_reset_keeps_early = core_reset
eco13_bad_line_reset_keeps_early = status in the core reset: 0x04 reads 0x00000004, expected 0x00000000

eco13_bad_file_axi_reset_clears = asw_pix_in.sv
eco13_bad_run_axi_reset_clears = axi_reset
eco13_bad_line_axi_reset_clears = status after the clear across aresetn: 0x04 reads 0x00000010, expected 0x00000018

# busy between back-to-back frames
eco13_bad_file_busy_late = asw_pix_in.sv
eco13_bad_run_busy_late = backpressure
eco13_bad_line_busy_late = back-to-back poll 2 clk edges after the last frame end: status 0x00000012, expected 0x00000013

# revision
eco13_bad_file_revision_value = asw_regs.sv
eco13_bad_run_revision_value = regs
eco13_bad_line_revision_value = reset value: 0x30 reads 0x00000012, expected 0x00000013

eco13_bad_file_revision_slverr = asw_regs.sv
eco13_bad_run_revision_slverr = regs
eco13_bad_line_revision_slverr = write of 0x00000000 to 0x30 answered 2, expected 0

# one case: the copy must differ, and its run must fail with the case's line
define eco13_bad_case
	dir=$(ECO13_BAD_DIR)/$(1); copy=$$dir/$(eco13_bad_file_$(1)); log=$$dir/$(eco13_bad_run_$(1)).log; \
	rm -rf $$dir && mkdir -p $$dir && sed -f tests/cases/eco13_$(1).sed $(ECO13_SRC)/rtl/$(eco13_bad_file_$(1)) > $$copy; \
	if cmp -s $(ECO13_SRC)/rtl/$(eco13_bad_file_$(1)) $$copy; then \
	  echo "$(1): NOT CAUGHT, the copy of $(eco13_bad_file_$(1)) is unchanged"; failed=$$((failed + 1)); \
	else \
	  timeout 600 $(CHECK_SIM) +define+FUNCTIONAL --top $(BENCH_TOP) tests/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	    $(patsubst $(ECO13_SRC)/rtl/$(eco13_bad_file_$(1)),$$copy,$(ECO13_VERILOG_FILES)) $(ECO13_BENCH_FILES) \
	    +test=$(eco13_bad_run_$(1)) +period_ns=$(ECO13_BAD_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep '^BENCH' $$log | tail -1); \
	  if { test $$status -ne 0 || test "$$verdict" != "BENCH PASS"; } \
	    && grep '^FAIL cycle [0-9]*: ' $$log | grep -qF -- '$(eco13_bad_line_$(1))'; then \
	    echo "$(1): caught by test=$(eco13_bad_run_$(1)), exit $$status, $${verdict:-no verdict}"; \
	  else \
	    echo "$(1): NOT CAUGHT by test=$(eco13_bad_run_$(1)), exit $$status, $${verdict:-no verdict}, see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	fi;
endef

eco13-bench-bad: $(ECO13_VERILOG_FILES) $(ECO13_BENCH_FILES) $(foreach case,$(ECO13_BAD_CASES),tests/cases/eco13_$(case).sed)
	@test -n "$(ECO13_SRC)" && test -n "$(ECO13_VERILOG_FILES)" && test -n "$(ECO13_BENCH_FILES)" \
	  || { echo "ECO13_SRC, ECO13_VERILOG_FILES and ECO13_BENCH_FILES must be set"; exit 1; }
	@failed=0; \
	$(foreach case,$(ECO13_BAD_CASES),$(call eco13_bad_case,$(case))) \
	echo "$$failed of $(words $(ECO13_BAD_CASES)) bad copies not caught"; test $$failed -eq 0
