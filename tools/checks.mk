CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps

# scan shift through every chain
CHECK_SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
CHECK_SCAN_REPORT ?= $(REPORTS_DIR)/3_2_scan_chains.rpt
chain_lengths = $$(awk '$$1 ~ /^[0-9]+$$/ {printf "+chain_length_%d=%d ", $$1, $$3}' $(1))

define scan_shift
	timeout 1800 $(CHECK_SIM) +define+FUNCTIONAL -nospecify --top scan_shift_tb tests/scan/scan_shift_tb.sv \
	  $(CELL_MODELS) $(SRAM_MODELS) $(1) $(call chain_lengths,$(CHECK_SCAN_REPORT)) > $(2) 2>&1; \
	  status=$$?; grep -E '^(pass|FIGURE|PASS|FAIL)' $(2); test $$status -eq 0 && grep -q '^PASS' $(2)
endef

check-scan: $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_REPORT) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	$(call scan_shift,$<,$(CHECKS_DIR)/scan/scan_shift.log)

# a chain with one link tied low must fail, and only that chain
check-scan-bad: $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_REPORT) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	sed -f tests/cases/scan_link_break.sed $< > $(CHECKS_DIR)/scan_bad/broken.v
	! cmp -s $< $(CHECKS_DIR)/scan_bad/broken.v
	! ($(call scan_shift,$(CHECKS_DIR)/scan_bad/broken.v,$(CHECKS_DIR)/scan_bad/scan_shift.log))
	test $$(grep -c '^FAIL chain' $(CHECKS_DIR)/scan_bad/scan_shift.log) -eq 1
	grep -q '^FIGURE scan_chains_intact 7' $(CHECKS_DIR)/scan_bad/scan_shift.log
	@echo "the scan check refuses the broken chain"

# four-state simulation of the rtl from an unknown start
define xprop
	timeout 1800 $(CHECK_SIM) +define+FUNCTIONAL --top xprop_tb tests/xprop/xprop_tb.sv tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_and2_1.v tests/models/sg13g2_tie.v \
	  $(SRAM_MODELS) $(1) > $(2) 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(2); test $$status -eq 0 && grep -q '^PASS' $(2)
endef

CHECK_XPROP_FILES ?= $(VERILOG_FILES)

check-xprop: $(CHECK_XPROP_FILES) tests/xprop/xprop_tb.sv
	@mkdir -p $(CHECKS_DIR)/xprop
	$(call xprop,$(CHECK_XPROP_FILES),$(CHECKS_DIR)/xprop/xprop.log)

# the register file without the reset of bvalid must show it unknown
XPROP_BAD_FILE = rtl/asw_regs.sv
XPROP_BAD_COPY = $(CHECKS_DIR)/xprop_bad/$(notdir $(XPROP_BAD_FILE))

check-xprop-bad: $(VERILOG_FILES) tests/xprop/xprop_tb.sv tests/cases/xprop_bvalid_reset.sed
	@mkdir -p $(CHECKS_DIR)/xprop_bad
	sed -f tests/cases/xprop_bvalid_reset.sed $(XPROP_BAD_FILE) > $(XPROP_BAD_COPY)
	! cmp -s $(XPROP_BAD_FILE) $(XPROP_BAD_COPY)
	! ($(call xprop,$(patsubst $(XPROP_BAD_FILE),$(XPROP_BAD_COPY),$(VERILOG_FILES)),$(CHECKS_DIR)/xprop_bad/xprop.log))
	grep -q '^FAIL cycle .* bvalid x' $(CHECKS_DIR)/xprop_bad/xprop.log
	@echo "the x check finds the flop without a reset"

# scratch clock tree
$(CHECKS_DIR)/clock/scratch_cts.def: $(FLOW_DIR)/3_place.def scripts/clock_tree_scratch.tcl scripts/check_setup.tcl
	@mkdir -p $(@D)
	CHECK_PLACED_DEF=$< CHECK_CLOCK_TREE_DEF=$@ $(CHECK_PNR) scripts/clock_tree_scratch.tcl > $(@D)/scratch_cts.log 2>&1 \
	  || { tail -20 $(@D)/scratch_cts.log; exit 1; }

# clock insertion delay and skew at the slow corner
CHECK_CLOCK_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/4_cts.def) $(CHECKS_DIR)/clock/scratch_cts.def)
CHECK_CLOCK_SPEF ?=

define clock_check
	CHECK_CLOCK_DEF=$(1) CHECK_CLOCK_SPEF=$(CHECK_CLOCK_SPEF) timeout 900 $(CHECK_PNR) scripts/check_clock.tcl > $(2) 2>&1; \
	  status=$$?; grep -E '^(layout|parasitics|sram|clock|FIGURE|PASS|FAIL)' $(2); \
	  test $$status -eq 0 && grep -q '^PASS' $(2)
endef

check-clock: $(CHECK_CLOCK_DEF)
	@mkdir -p $(CHECKS_DIR)/clock
	$(call clock_check,$<,$(CHECKS_DIR)/clock/check_clock.log)

# a flop behind eight delay cells must break both limits
check-clock-bad: $(CHECK_CLOCK_DEF)
	@mkdir -p $(CHECKS_DIR)/clock_bad
	CHECK_CLOCK_DEF=$< CHECK_CLOCK_BAD_DEF=$(CHECKS_DIR)/clock_bad/late_flop.def \
	  $(CHECK_PNR) tests/cases/clock_late_flop.tcl > $(CHECKS_DIR)/clock_bad/late_flop.log 2>&1
	! ($(call clock_check,$(CHECKS_DIR)/clock_bad/late_flop.def,$(CHECKS_DIR)/clock_bad/check_clock.log))
	grep -q '^FAIL clock clk insertion delay' $(CHECKS_DIR)/clock_bad/check_clock.log
	grep -q '^FAIL skew' $(CHECKS_DIR)/clock_bad/check_clock.log
	@echo "the clock check refuses the late flop"

# standard-cell power at three loads and by cell group, activity from the bench on the netlist
# registers start at 0, because from an unknown start the bench's frames stall in four states. A run that ends
# with BENCH FAIL still gives its activity, and the power check then fails on its log.
CHECK_POWER_NETLIST ?= $(FLOW_DIR)/3_place.v
CHECK_POWER_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_POWER_SPEF ?=
POWER_NETLIST_NAME = $(basename $(notdir $(CHECK_POWER_NETLIST)))

.PHONY: check-power-144 check-power-144-bad check-power-limits-bad

# clk period of each speed grade (specification, section Speed grades)
# the bench runs each grade's loads into a folder of the grade's own, and the power check reads the
# constraints at the same period, because the clock pins' activity comes from the constraints
POWER_DIR = $(CHECKS_DIR)/power/$(POWER_NETLIST_NAME)
POWER_PERIOD_NS = 8.333
POWER_144_DIR = $(CHECKS_DIR)/power_144/$(POWER_NETLIST_NAME)
POWER_144_PERIOD_NS = 6.944

define power_activity
	@mkdir -p $(@D)
	timeout 3000 $(CHECK_SIM) +define+FUNCTIONAL -nospecify --x-initial 0 --top $(BENCH_TOP) \
	  $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_POWER_NETLIST) $(BENCH_FILES) +test=$* +period_ns=$(1) \
	  --activity $@.new --activity-scope $(BENCH_TOP).dut > $(@D)/$*.log 2>&1; \
	  grep -E '^(test|BENCH)' $(@D)/$*.log; grep -q '^BENCH ' $(@D)/$*.log
	mv $@.new $@
endef

$(POWER_DIR)/%.saif: $(CHECK_POWER_NETLIST) $(BENCH_FILES) $(CELL_MODELS)
	$(call power_activity,$(POWER_PERIOD_NS))

$(POWER_144_DIR)/%.saif: $(CHECK_POWER_NETLIST) $(BENCH_FILES) $(CELL_MODELS)
	$(call power_activity,$(POWER_144_PERIOD_NS))

# the sign-off workload, with rows back to back, is reported beside the three loads and held to no share
POWER_REPORTED_LOADS = workload
power_saifs = $(foreach load,$(POWER_LOADS) $(POWER_REPORTED_LOADS),$(1)/$(load).saif)

# activity folder, log, optional libraries
# the grade's period and figure names come from POWER_GRADE_PERIOD_NS and POWER_FIGURES, set per target
POWER_GRADE_PERIOD_NS = $(POWER_PERIOD_NS)
POWER_FIGURES = power

define power_check
	CLK_PERIOD_NS=$(POWER_GRADE_PERIOD_NS) CHECK_POWER_FIGURES=$(POWER_FIGURES) \
	  CHECK_POWER_DEF=$(CHECK_POWER_DEF) CHECK_POWER_SPEF=$(CHECK_POWER_SPEF) CHECK_POWER_LIB_FILES="$(or $(3),$(POWER_LIB_FILES))" \
	  CHECK_POWER_SAIF_DIR=$(1) CHECK_POWER_SCOPE=$(BENCH_TOP)/dut CHECK_POWER_REPORTED_LOADS="$(POWER_REPORTED_LOADS)" \
	  timeout 900 $(CHECK_PNR) scripts/check_power.tcl > $(2) 2>&1; \
	  status=$$?; grep -E '^(grade|layout|parasitics|test=|bar|FIGURE|PASS|FAIL)' $(2); \
	  test $$status -eq 0 && grep -q '^PASS' $(2)
endef

# bars at 120 MHz from release 1.5's own check (run r43): full load at most 2% over its 19.813 mW, idle at
# most its 1.653 mW
POWER_FULL_LIMIT_MW = 20.209
POWER_IDLE_LIMIT_MW = 1.653

check-power: $(CHECK_POWER_DEF) $(call power_saifs,$(POWER_DIR))
	CHECK_POWER_FULL_LIMIT_MW=$(POWER_FULL_LIMIT_MW) CHECK_POWER_IDLE_LIMIT_MW=$(POWER_IDLE_LIMIT_MW) \
	  $(call power_check,$(POWER_DIR),$(POWER_DIR)/check_power.log)

# the same activity must break bars set below its figures
POWER_LIMITS_BAD = $(CHECKS_DIR)/power_limits_bad

check-power-limits-bad: $(CHECK_POWER_DEF) $(call power_saifs,$(POWER_DIR))
	@mkdir -p $(POWER_LIMITS_BAD)
	$(foreach load,$(POWER_LOADS) $(POWER_REPORTED_LOADS),cp $(POWER_DIR)/$(load).saif $(POWER_DIR)/$(load).log $(POWER_LIMITS_BAD)/;)
	! (CHECK_POWER_FULL_LIMIT_MW=10.000 CHECK_POWER_IDLE_LIMIT_MW=1.000 \
	  $(call power_check,$(POWER_LIMITS_BAD),$(POWER_LIMITS_BAD)/check_power.log))
	grep -q '^FAIL fullload draws [0-9.]* mW at 120 MHz, over the bar of 10.000 mW' $(POWER_LIMITS_BAD)/check_power.log
	grep -q '^FAIL idle draws [0-9.]* mW at 120 MHz, over the bar of 1.000 mW' $(POWER_LIMITS_BAD)/check_power.log
	test $$(grep -c '^FAIL' $(POWER_LIMITS_BAD)/check_power.log) -eq 3
	@echo "the power check refuses full load and idle over their bars"

check-power-144 check-power-144-bad: POWER_GRADE_PERIOD_NS = $(POWER_144_PERIOD_NS)
check-power-144 check-power-144-bad: POWER_FIGURES = power_144

check-power-144: $(CHECK_POWER_DEF) $(call power_saifs,$(POWER_144_DIR))
	$(call power_check,$(POWER_144_DIR),$(POWER_144_DIR)/check_power.log)

# activity of the 120 MHz grade must be refused at 144 MHz, a run without its cycle count too, and the check
# must stop without a clk period
POWER_144_BAD = $(CHECKS_DIR)/power_144_bad

check-power-144-bad: $(CHECK_POWER_DEF) $(call power_saifs,$(POWER_DIR))
	@mkdir -p $(POWER_144_BAD)
	$(foreach load,$(POWER_LOADS) $(POWER_REPORTED_LOADS),cp $(POWER_DIR)/$(load).saif $(POWER_DIR)/$(load).log $(POWER_144_BAD)/;)
	sed -i '/ clk cycles$$/d' $(POWER_144_BAD)/workload.log
	! ($(call power_check,$(POWER_144_BAD),$(POWER_144_BAD)/check_power.log))
	grep -q '^grade 144 MHz, clk period 6.944 ns' $(POWER_144_BAD)/check_power.log
	test $$(grep -c '^FAIL test=[a-z]*: the bench ran clk at 8\.33[0-9] ns, not at the grade.s 6.944 ns' \
	  $(POWER_144_BAD)/check_power.log) -eq $(words $(POWER_LOADS))
	grep -q '^FAIL no run length or clk cycle count for test=workload' $(POWER_144_BAD)/check_power.log
	! (CLK_PERIOD_NS= $(CHECK_PNR) scripts/check_power.tcl > $(POWER_144_BAD)/no_period.log 2>&1)
	grep -q '^FAIL no clk period in CLK_PERIOD_NS' $(POWER_144_BAD)/no_period.log
	@echo "the 144 MHz power check refuses the 120 MHz activity, a run without its cycle count and a missing period"

# full-load activity given for every load must break both shares, and a cell library whose one-site fill cell
# leaks 1 uW must break the sum of the cell groups, which leave the fill cells out
POWER_BAD_LIB = $(CHECKS_DIR)/power_bad/fill_leakage.lib

check-power-bad: $(CHECK_POWER_DEF) $(POWER_DIR)/fullload.saif
	@mkdir -p $(CHECKS_DIR)/power_bad
	$(foreach load,$(POWER_LOADS) $(POWER_REPORTED_LOADS),cp $(POWER_DIR)/fullload.saif $(CHECKS_DIR)/power_bad/$(load).saif; \
	  cp $(POWER_DIR)/fullload.log $(CHECKS_DIR)/power_bad/$(load).log;)
	! ($(call power_check,$(CHECKS_DIR)/power_bad,$(CHECKS_DIR)/power_bad/check_power.log))
	grep -q '^FAIL halfload draws 100.0% of full load' $(CHECKS_DIR)/power_bad/check_power.log
	grep -q '^FAIL idle draws 100.0% of full load' $(CHECKS_DIR)/power_bad/check_power.log
	! grep -q '^FAIL test=.*groups add up' $(CHECKS_DIR)/power_bad/check_power.log
	sed '/cell (sg13g2_fill_1)/,/cell_leakage_power/s/cell_leakage_power : 0;/cell_leakage_power : 1000000;/' \
	  $(firstword $(POWER_LIB_FILES)) > $(POWER_BAD_LIB)
	! cmp -s $(firstword $(POWER_LIB_FILES)) $(POWER_BAD_LIB)
	! ($(call power_check,$(CHECKS_DIR)/power_bad,$(CHECKS_DIR)/power_bad/check_power_fill.log, \
	  $(POWER_BAD_LIB) $(wordlist 2,$(words $(POWER_LIB_FILES)),$(POWER_LIB_FILES))))
	grep -q '^FAIL test=fullload: groups add up to' $(CHECKS_DIR)/power_bad/check_power_fill.log
	@echo "the power check refuses full-load activity at idle and half load, and cell groups that miss the leaking fill"

# one full-size frame through the rtl, too long for the regular bench runs
check-fullheight: $(VERILOG_FILES) $(BENCH_FILES)
	@mkdir -p $(CHECKS_DIR)/fullheight
	timeout 3000 $(CHECK_SIM) +define+FUNCTIONAL --x-initial 0 --top $(BENCH_TOP) tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_and2_1.v tests/models/sg13g2_tie.v \
	  $(SRAM_MODELS) $(VERILOG_FILES) $(BENCH_FILES) +test=fullheight +period_ns=8.333 \
	  > $(CHECKS_DIR)/fullheight/bench.log 2>&1; status=$$?; tail -3 $(CHECKS_DIR)/fullheight/bench.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(CHECKS_DIR)/fullheight/bench.log)" = "BENCH PASS"
