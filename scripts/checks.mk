CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_THREADS = 4

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-utilization check-utilization-bad
.PHONY: check-gating check-gating-bad check-clock check-clock-bad check-power check-power-bad

# cell models for gate-level simulation
# the library's integrated clock gate has no function that the reader takes, so its model is written by hand
CELL_MODEL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS = $(CHECKS_DIR)/models/cells.v tests/models/sg13g2_slgcp_1.v
SRAM_MODELS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/verilog/$(macro).v) \
  $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(CHECKS_DIR)/models/cells.v: $(CELL_MODEL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cells.log 2>&1 \
	  || { cat $(@D)/cells.log; exit 1; }

# utilization of the floorplan and of the placed design
CHECK_UTILIZATION_DEF ?= $(FLOW_DIR)/3_place.def

check-utilization: $(CHECK_UTILIZATION_DEF)
	python3 scripts/check_utilization.py --floorplan-def $(FLOW_DIR)/2_1_floorplan.def --def $<

# the floorplan check's small layout holds five macros and three flops
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)/utilization_bad
	! python3 scripts/check_utilization.py --floorplan-def tests/cases/floorplan_bad.def --def tests/cases/floorplan_bad.def \
	  > $(CHECKS_DIR)/utilization_bad/check_utilization.txt
	cat $(CHECKS_DIR)/utilization_bad/check_utilization.txt
	grep -q '^FAIL floorplan utilization' $(CHECKS_DIR)/utilization_bad/check_utilization.txt
	@echo "the utilization check refuses the sparse floorplan"

# share of flip-flops behind clock gates
CHECK_GATING_NETLIST ?= $(FLOW_DIR)/3_place.v

check-gating: $(CHECK_GATING_NETLIST)
	python3 scripts/check_gating.py $<

# two of four flops on the free clock, one of the gated two through a leaf buffer
check-gating-bad:
	@mkdir -p $(CHECKS_DIR)/gating_bad
	! python3 scripts/check_gating.py tests/cases/gating_bad.v > $(CHECKS_DIR)/gating_bad/check_gating.txt
	cat $(CHECKS_DIR)/gating_bad/check_gating.txt
	grep -q '^FIGURE clock_gated_flops_pct 50.00' $(CHECKS_DIR)/gating_bad/check_gating.txt
	grep -q '^ungated .* 2 u_free' $(CHECKS_DIR)/gating_bad/check_gating.txt
	@echo "the gating check refuses the half-gated netlist"

# power at the typical corner
POWER_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_LOADS = fullload halfload idle
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

# speed grades
# the 144 MHz grade's design file differs from design.json only in its clocks' periods, at which the bench runs
GRADE_DESIGN_CHECK = python3 scripts/check_grade_design.py --main design.json --period clk=6.944 --period aclk=13.889

.PHONY: check-grade-design check-grade-design-bad
check-grade-design: design.json design_144.json scripts/check_grade_design.py
	$(GRADE_DESIGN_CHECK) --grade design_144.json

# a copy that drops one RTL file must be refused
check-grade-design-bad: design_144.json scripts/check_grade_design.py tests/cases/grade_design_bad.sed
	@mkdir -p $(CHECKS_DIR)/grade_design_bad
	sed -f tests/cases/grade_design_bad.sed design_144.json > $(CHECKS_DIR)/grade_design_bad/design_144.json
	! cmp -s design_144.json $(CHECKS_DIR)/grade_design_bad/design_144.json
	! $(GRADE_DESIGN_CHECK) --grade $(CHECKS_DIR)/grade_design_bad/design_144.json > $(CHECKS_DIR)/grade_design_bad/check.txt
	grep -q '^FAIL .*: files differs from design.json' $(CHECKS_DIR)/grade_design_bad/check.txt
	@echo "the grade check refuses the design file that drops an RTL file"
