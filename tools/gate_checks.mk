.PHONY: check-gate-checks check-gate-checks-bad

# checkers of the load-on-change clock gates and of the lanes' operand isolation, bound into the rtl
# Sign-off's design check refuses a bench that reaches inside the design, so the checker file is not one of
# design.json's bench files: these targets add it. A bind that finds no module only draws a warning, which
# fails a run here, so that a renamed module cannot leave its checks out unseen.
GATE_CHECK_FILES = tb/asw_gate_checks.sv
GATE_CHECK_DIR = $(CHECKS_DIR)/gate_checks
GATE_CHECK_BAD_DIR = $(BUILD_DIR)/gate_checks_bad
GATE_CHECK_UNBOUND = the target of this bind does not exist
GATE_CHECK_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") \
  for run in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)

# the bench holds scan_en low, so the run scan has a harness of its own that shifts and captures
GATE_CHECK_BENCH = --top $(BENCH_TOP) $(BENCH_FILES)
GATE_CHECK_SCAN_FILES = tb/asw_gate_scan_tb.sv
GATE_CHECK_SCAN = --top asw_gate_scan_tb $(GATE_CHECK_SCAN_FILES)
gate_check_args = $(if $(filter scan,$(1)),$(GATE_CHECK_SCAN),$(GATE_CHECK_BENCH) +test=$(1))

define gate_check_sim
	timeout 900 $(CHECK_SIM) +define+FUNCTIONAL tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_and2_1.v \
	  $(BENCH_BAD_TIES) $(SRAM_MODELS) $(1) $(GATE_CHECK_FILES) $(2) +period_ns=$(BENCH_BAD_PERIOD_NS)
endef

# every run of the bench on the rtl, and the scan run, with the checkers
check-gate-checks: $(VERILOG_FILES) $(BENCH_FILES) $(GATE_CHECK_FILES) $(GATE_CHECK_SCAN_FILES)
	@rm -rf $(GATE_CHECK_DIR) && mkdir -p $(GATE_CHECK_DIR)
	@failed=0; \
	for run in $(GATE_CHECK_RUNS) scan; do \
	  if test $$run = scan; then args="$(GATE_CHECK_SCAN)"; else args="$(GATE_CHECK_BENCH) $${run//,/ }"; fi; \
	  log=$(GATE_CHECK_DIR)/$${run//+/}.log; \
	  $(call gate_check_sim,$(VERILOG_FILES),$$args) > $$log 2>&1; status=$$?; \
	  errors=$$(grep -c '^ERROR: ' $$log); verdict=$$(grep '^BENCH' $$log | tail -1); \
	  echo "$${run//,/ }: exit $$status, $$errors errors, $${verdict:-no verdict}"; \
	  grep -A1 '^ERROR: ' $$log | head -4; grep -F '$(GATE_CHECK_UNBOUND)' $$log; \
	  test $$status -eq 0 && test $$errors -eq 0 && test "$$verdict" = "BENCH PASS" \
	    && ! grep -qF '$(GATE_CHECK_UNBOUND)' $$log || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(GATE_CHECK_RUNS) scan) runs failed"; test $$failed -eq 0

# bad copies of the rtl
# Each case is a sed script on one RTL file, the shortest run that reaches the fault and the checker's
# message, an extended regular expression that the run's first error must match. The run stops at that error.
GATE_CHECK_BAD_CASES = read_bit read_taken input_push size_copy row_start e1_frame_mask e2_tag target_tag \
  capture_enable capture_gate_a capture_test capture_early \
  vertical_operands horizontal_operands flag_change isolation_open horizontal_select vertical_select

# register file
gate_check_file_read_bit = asw_regs.sv
gate_check_run_read_bit = narrow
gate_check_line_read_bit = dut\.u_regs\.u_checks\.u_cg_read closed while its flops change

gate_check_file_read_taken = asw_regs.sv
gate_check_run_read_taken = axi_reset
gate_check_line_read_taken = dut\.u_regs\.u_checks\.u_cg_read: flops hold .h[0-9a-f]+, release 1\.4 loads

# input register
gate_check_file_input_push = asw_pix_in.sv
gate_check_run_input_push = narrow
gate_check_line_input_push = dut\.u_pix_in\.u_checks\.u_cg_input closed while its flops change

gate_check_file_size_copy = asw_pix_in.sv
gate_check_run_size_copy = narrow
gate_check_line_size_copy = dut\.u_pix_in\.u_checks\.u_cg_size closed while its flops change

# scheduler
gate_check_file_row_start = asw_sched.sv
gate_check_run_row_start = narrow
gate_check_line_row_start = dut\.u_sched\.u_checks\.u_cg_position_row closed while its flops change

# line buffers
gate_check_file_e1_frame_mask = asw_linebuf.sv
gate_check_run_e1_frame_mask = narrow
gate_check_line_e1_frame_mask = dut\.u_lb_tgt\.u_checks\.u_cg_e1 closed while its flops change

gate_check_file_e2_tag = asw_linebuf.sv
gate_check_run_e2_tag = narrow
gate_check_line_e2_tag = dut\.u_lb_ref\.u_checks\.u_cg_e2 closed while its flops change

gate_check_file_target_tag = cutbank_asw.sv
gate_check_run_target_tag = narrow
gate_check_line_target_tag = dut\.u_lb_tgt\.u_checks\.g_constant_tag: cmd_tag .h[01] after .h[01], but LOAD_ON_CHANGE leaves

# capture gates of the line buffers against release 1.6's pair
# Only a scan capture raises read_done while datapath_en is low, so the first three need the run scan.
gate_check_file_capture_enable = asw_linebuf.sv
gate_check_run_capture_enable = scan
gate_check_line_capture_enable = dut\.u_lb_(ref|tgt)\.u_checks\.u_capture_[ab]: pulses 1, release 1\.6.s gates 0 \(datapath_en, read_done, test_en 010\)

gate_check_file_capture_gate_a = asw_linebuf.sv
gate_check_run_capture_gate_a = scan
gate_check_line_capture_gate_a = dut\.u_lb_(ref|tgt)\.u_checks\.u_capture_a: pulses 1, release 1\.6.s gates 0 \(datapath_en, read_done, test_en 010\)

gate_check_file_capture_test = asw_linebuf.sv
gate_check_run_capture_test = scan
gate_check_line_capture_test = dut\.u_lb_(ref|tgt)\.u_checks\.u_capture_b: pulses 0, release 1\.6.s gates 1 \(datapath_en, read_done, test_en [01][01]1\)

gate_check_file_capture_early = asw_linebuf.sv
gate_check_run_capture_early = narrow
gate_check_line_capture_early = dut\.u_lb_(ref|tgt)\.u_checks\.u_capture_[ab]: pulses 1, release 1\.6.s gates 0 \(datapath_en, read_done, test_en 100\)

# lanes
gate_check_file_vertical_operands = asw_lane.sv
gate_check_run_vertical_operands = narrow
gate_check_line_vertical_operands = dut\.g_lane\[[0-9]+\]\.u_lane\.u_checks\.g_vert\[[0-9]+\]\.u_cg_weight closed while its flops change

gate_check_file_horizontal_operands = asw_lane.sv
gate_check_run_horizontal_operands = narrow
gate_check_line_horizontal_operands = dut\.g_lane\[[0-9]+\]\.u_lane\.u_checks\.g_horz\[[0-9]+\]\.u_cg_weight closed while its flops change

gate_check_file_flag_change = asw_lane.sv
gate_check_run_flag_change = narrow
gate_check_line_flag_change = dut\.g_lane\[1\]\.u_lane\.u_checks\.g_flags\.g_col\[[0-9]+\]\.u_cg closed while its flops change

# operand isolation
gate_check_file_isolation_open = asw_lane.sv
gate_check_run_isolation_open = narrow
gate_check_line_isolation_open = dut\.g_lane\[1\]\.u_lane\.u_checks\.g_isolate\.u_isolated_(ref|tgt)_(pix|weight) moved while vertical_open was closed

gate_check_file_horizontal_select = asw_lane.sv
gate_check_run_horizontal_select = narrow
gate_check_line_horizontal_select = lane 1: horizontal_open closed while h_window_valid loads

gate_check_file_vertical_select = asw_lane.sv
gate_check_run_vertical_select = narrow
gate_check_line_vertical_select = lane 1: vertical_open closed while work loads

define gate_check_bad_case
	dir=$(GATE_CHECK_BAD_DIR)/$(1); copy=$$dir/$(gate_check_file_$(1)); log=$$dir/$(gate_check_run_$(1)).log; \
	rm -rf $$dir && mkdir -p $$dir && sed -f tests/cases/gate_check_$(1).sed rtl/$(gate_check_file_$(1)) > $$copy; \
	if cmp -s rtl/$(gate_check_file_$(1)) $$copy; then \
	  echo "$(1): NOT CAUGHT, the copy of $(gate_check_file_$(1)) is unchanged"; failed=$$((failed + 1)); \
	else \
	  $(call gate_check_sim,$(patsubst rtl/$(gate_check_file_$(1)),$$copy,$(VERILOG_FILES)),--stop-after-errors 1 \
	    $(call gate_check_args,$(gate_check_run_$(1)))) > $$log 2>&1; status=$$?; \
	  first=$$(grep -m1 '^ERROR: ' $$log); \
	  if test $$status -ne 0 && echo "$$first" | grep -qE '^ERROR: $(GATE_CHECK_FILES):[0-9]+: .*$(gate_check_line_$(1))'; then \
	    echo "$(1): caught by $(gate_check_run_$(1)), exit $$status"; echo "  $${first#ERROR: }"; \
	  else \
	    echo "$(1): NOT CAUGHT by $(gate_check_run_$(1)), exit $$status, first error: $${first:-none}, see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	fi;
endef

check-gate-checks-bad: $(VERILOG_FILES) $(BENCH_FILES) $(GATE_CHECK_FILES) $(GATE_CHECK_SCAN_FILES) $(BENCH_BAD_TIES) \
  $(foreach case,$(GATE_CHECK_BAD_CASES),tests/cases/gate_check_$(case).sed)
	@failed=0; \
	$(foreach case,$(GATE_CHECK_BAD_CASES),$(call gate_check_bad_case,$(case))) \
	echo "$$failed of $(words $(GATE_CHECK_BAD_CASES)) bad copies not caught"; test $$failed -eq 0
