.PHONY: gate-activity gate-activity-bad

# clock gate activity against the loads of the gated flops, from gate-level runs of the bench
# registers start at 0, as in the power check, and the probe module is a second top beside the bench
GATE_ACTIVITY_NETLIST ?= $(FLOW_DIR)/3_place.v
GATE_ACTIVITY = python3 scripts/gate_activity.py
GATE_ACTIVITY_LOADS = fullload halfload idle
GATE_ACTIVITY_DIR = $(BUILD_DIR)/measure/gate_activity/$(basename $(notdir $(GATE_ACTIVITY_NETLIST)))
GATE_ACTIVITY_BAD_DIR = $(BUILD_DIR)/measure/gate_activity_bad
GATE_ACTIVITY_PORTS = --clock clk rst_n --clock aclk aresetn \
  --handshake pix_in pix_in_valid pix_in_ready --handshake disp_out disp_out_valid disp_out_ready
GATE_ACTIVITY_WINDOW = 100
GATE_ACTIVITY_LINE_CYCLES = 8000

# the sums hold the netlist's path and content, so another netlist of the same name reruns the runs
define gate_activity_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(GATE_ACTIVITY_DIR)/netlist.sum: FORCE
	$(call gate_activity_sum,$(GATE_ACTIVITY_NETLIST))

$(GATE_ACTIVITY_BAD_DIR)/netlist.sum: FORCE
	$(call gate_activity_sum,$(GATE_ACTIVITY_NETLIST) tests/cases/gate_activity_open_gate.sed)

define gate_activity_rules
$(1)/probe.sv: $(2) $(1)/netlist.sum scripts/gate_activity.py
	@mkdir -p $$(@D)
	$(GATE_ACTIVITY) probe --netlist $(2) --liberty $(POWER_LIB_FILES) --scope $(BENCH_TOP).dut $(GATE_ACTIVITY_PORTS) \
	  --probe $$@.new --map $(1)/map.json
	mv $$@.new $$@

$(1)/%.counts: $(2) $(1)/netlist.sum $(1)/probe.sv $(BENCH_FILES) $(CELL_MODELS)
	timeout 3000 $(CHECK_SIM) +define+FUNCTIONAL -nospecify --x-initial 0 --top $(BENCH_TOP) --top gate_activity_probe \
	  $(CELL_MODELS) $(SRAM_MODELS) $(2) $(BENCH_FILES) $(1)/probe.sv +test=$$* \
	  +gate_activity_counts=$$@.new +gate_activity_window=$(GATE_ACTIVITY_WINDOW) > $(1)/$$*.log 2>&1; \
	  grep -E '^(test|BENCH)' $(1)/$$*.log; grep -q '^BENCH ' $(1)/$$*.log
	mv $$@.new $$@
endef

$(eval $(call gate_activity_rules,$(GATE_ACTIVITY_DIR),$(GATE_ACTIVITY_NETLIST)))
$(eval $(call gate_activity_rules,$(GATE_ACTIVITY_BAD_DIR),$(GATE_ACTIVITY_BAD_DIR)/netlist.v))

define gate_activity_measure
	$(GATE_ACTIVITY) measure --map $(1)/map.json $(foreach run,$(2),--run $(run) $(1)/$(run).counts $(1)/$(run).log) \
	  $(3) > $(4) 2>&1; status=$$?; grep -E '^(total|FLAG|FIGURE|PASS|FAIL)' $(4); \
	  test $$status -eq 0 && grep -q '^PASS' $(4)
endef

gate-activity: $(foreach load,$(GATE_ACTIVITY_LOADS),$(GATE_ACTIVITY_DIR)/$(load).counts)
	$(call gate_activity_measure,$(GATE_ACTIVITY_DIR),$(GATE_ACTIVITY_LOADS),\
	  --line-cycles $(GATE_ACTIVITY_LINE_CYCLES),$(GATE_ACTIVITY_DIR)/gate_activity.txt)

# stage 24 of the winner with its gate's enable tied to 1, in the narrow run. Its flops then load stage 23 at
# every edge, which stage 25 takes only with the valid flag, so the bench still passes.
GATE_ACTIVITY_BAD_GATE = u_winner.u_cg_24.u_cg
GATE_ACTIVITY_BAD_RUN = narrow

$(GATE_ACTIVITY_BAD_DIR)/netlist.v: $(GATE_ACTIVITY_NETLIST) $(GATE_ACTIVITY_BAD_DIR)/netlist.sum \
  tests/cases/gate_activity_open_gate.sed
	sed -f tests/cases/gate_activity_open_gate.sed $< > $@.new
	test $$(( $$(grep -c "\.GATE(1'b1)" $@.new) - $$(grep -c "\.GATE(1'b1)" $<) )) -eq 1
	mv $@.new $@

gate-activity-bad: $(GATE_ACTIVITY_BAD_DIR)/$(GATE_ACTIVITY_BAD_RUN).counts
	$(call gate_activity_measure,$(GATE_ACTIVITY_BAD_DIR),$(GATE_ACTIVITY_BAD_RUN),,$(GATE_ACTIVITY_BAD_DIR)/gate_activity.txt)
	grep -q '^FLAG $(GATE_ACTIVITY_BAD_RUN) $(GATE_ACTIVITY_BAD_GATE) open in \([0-9]*\) of \1 cycles' $(GATE_ACTIVITY_BAD_DIR)/gate_activity.txt
	awk '$$2 == "$(GATE_ACTIVITY_BAD_GATE)" && $$7 == "1.000" {found = 1; print} END {exit !found}' \
	  $(GATE_ACTIVITY_BAD_DIR)/gate_activity.txt
	rm -f $(GATE_ACTIVITY_BAD_DIR)/missing.counts
	! $(GATE_ACTIVITY) measure --map $(GATE_ACTIVITY_BAD_DIR)/map.json \
	  --run $(GATE_ACTIVITY_BAD_RUN) $(GATE_ACTIVITY_BAD_DIR)/missing.counts $(GATE_ACTIVITY_BAD_DIR)/$(GATE_ACTIVITY_BAD_RUN).log \
	  > $(GATE_ACTIVITY_BAD_DIR)/missing.txt 2>&1
	grep '^FAIL' $(GATE_ACTIVITY_BAD_DIR)/missing.txt
	grep -q '^FAIL run $(GATE_ACTIVITY_BAD_RUN): .*missing.counts' $(GATE_ACTIVITY_BAD_DIR)/missing.txt
	@echo "the measurement flags the gate tied open and refuses the missing counts"
