.PHONY: tie-report tie-report-bad trunk-report trunk-report-bad

MEASURE_DIR = $(BUILD_DIR)/measure

# run a report script on the layout tool, show its lines and pass only on its closing PASS
define measure
	@mkdir -p $(dir $(2))
	$(1) timeout 900 $(PNR) $(3) > $(2) 2>&1; status=$$?; cat $(2); \
	  test $$status -eq 0 && tail -1 $(2) | grep -q '^PASS'
endef

# local tie cells
# the stage's databases are the one that detailed placement reads and the one it writes
TIE_KEEP = u_regs.u_revision.g_bit*.g_tie.u_tie
TIE_FAR = 20
TIE_REPORT_FILES = TIE_BEFORE=$(FLOW_DIR)/3_2_scan_stitch.odb TIE_AFTER=$(FLOW_DIR)/3_3_detail_place.odb \
  TIE_FINAL=$(FLOW_DIR)/6_final.odb TIE_KEEP='$(TIE_KEEP)' TIE_FAR=$(TIE_FAR) TIE_REACH=$(TIE_REACH)

tie-report: $(FLOW_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/3_3_detail_place.odb $(FLOW_DIR)/6_final.odb scripts/tie_report.tcl
	$(call measure,$(TIE_REPORT_FILES),$(MEASURE_DIR)/tie_report.txt,scripts/tie_report.tcl)

# a final layout with a buffer put back behind the first local high tie, and a typical Liberty without the low tie
TIE_BAD = $(MEASURE_DIR)/tie_bad
TIE_BAD_LIB = $(TIE_BAD)/$(notdir $(firstword $(TYP_LIB_FILES)))

tie-report-bad: $(FLOW_DIR)/3_2_scan_stitch.odb $(FLOW_DIR)/3_3_detail_place.odb $(FLOW_DIR)/6_final.odb \
  scripts/tie_report.tcl tests/cases/tie_buffer_back.tcl
	rm -rf $(TIE_BAD) && mkdir -p $(TIE_BAD)
	GOOD_LAYOUT=$(FLOW_DIR)/6_final.odb BAD_LAYOUT=$(TIE_BAD)/6_final.odb $(PNR) tests/cases/tie_buffer_back.tcl \
	  > $(TIE_BAD)/tie_buffer_back.log 2>&1 || { cat $(TIE_BAD)/tie_buffer_back.log; exit 1; }
	sed '/^  cell (sg13g2_tielo)/,/^  }/d' $(firstword $(TYP_LIB_FILES)) > $(TIE_BAD_LIB)
	! grep -q 'cell (sg13g2_tielo)' $(TIE_BAD_LIB)
	! $(TIE_REPORT_FILES) TIE_FINAL=$(TIE_BAD)/6_final.odb TYP_LIB_FILES="$(TIE_BAD_LIB) $(wordlist 2,99,$(TYP_LIB_FILES))" \
	  timeout 900 $(PNR) scripts/tie_report.tcl > $(TIE_BAD)/tie_report.txt 2>&1
	grep '^FAIL' $(TIE_BAD)/tie_report.txt
	grep -q '^FAIL tie_buffer_back (sg13g2_buf_1) drives constant net tie_buffer_back_net behind tie_hi_[0-9]*$$' $(TIE_BAD)/tie_report.txt
	grep -q '^FAIL no cell_leakage_power for sg13g2_tielo in the typ Liberty$$' $(TIE_BAD)/tie_report.txt
	grep -q '^FAIL .* lies [0-9.]* um from its tie tie_lo_[0-9]*, over $(TIE_REACH) um$$' $(TIE_BAD)/tie_report.txt
	! grep -q '^FIGURE tie_leakage_recovered_typ' $(TIE_BAD)/tie_report.txt
	! $(TIE_REPORT_FILES) TIE_BEFORE=$(TIE_BAD)/missing.odb timeout 900 $(PNR) scripts/tie_report.tcl > $(TIE_BAD)/missing.txt 2>&1
	grep -q '^FAIL no database $(TIE_BAD)/missing.odb' $(TIE_BAD)/missing.txt
	@echo "the tie report refuses the buffer behind a tie, the far tie, the Liberty without a tie master and the missing database"

# clock trunk rule
# the router draws the last stretch to a pin at the default width, which may run this far on a rule layer
TRUNK_TAPER_LIMIT = 1.0

trunk-report: $(FLOW_DIR)/6_final.odb scripts/trunk_report.tcl
	$(call measure,TRUNK_LAYOUT=$< TRUNK_TAPER_LIMIT=$(TRUNK_TAPER_LIMIT),$(MEASURE_DIR)/trunk_report.txt,scripts/trunk_report.tcl)

# a final layout whose first trunk net is drawn again at the default width, whose second loses its rule and
# whose third loses its wire
TRUNK_BAD = $(MEASURE_DIR)/trunk_bad

trunk-report-bad: $(FLOW_DIR)/6_final.odb scripts/trunk_report.tcl tests/cases/trunk_rule_bad.tcl
	rm -rf $(TRUNK_BAD) && mkdir -p $(TRUNK_BAD)
	GOOD_LAYOUT=$< BAD_LAYOUT=$(TRUNK_BAD)/6_final.odb $(PNR) tests/cases/trunk_rule_bad.tcl > $(TRUNK_BAD)/trunk_rule_bad.log 2>&1 \
	  || { cat $(TRUNK_BAD)/trunk_rule_bad.log; exit 1; }
	grep '^narrowed' $(TRUNK_BAD)/trunk_rule_bad.log
	! TRUNK_LAYOUT=$(TRUNK_BAD)/6_final.odb TRUNK_TAPER_LIMIT=$(TRUNK_TAPER_LIMIT) timeout 900 $(PNR) scripts/trunk_report.tcl \
	  > $(TRUNK_BAD)/trunk_report.txt 2>&1
	grep '^FAIL' $(TRUNK_BAD)/trunk_report.txt
	names=($$(sed -n 's/^narrowed \([^ ]*\) .* rule taken from \([^,]*\), wire taken from \(.*\)$$/\1 \2 \3/p' \
	  $(TRUNK_BAD)/trunk_rule_bad.log)); test $${#names[@]} -eq 3 && \
	  grep -q "^FAIL narrow segment: net $${names[0]}, Metal[45] .* width 0.200 um, under the rule's 0.400 um$$" $(TRUNK_BAD)/trunk_report.txt && \
	  grep -q "^FAIL trunk net $${names[1]} carries no non-default rule$$" $(TRUNK_BAD)/trunk_report.txt && \
	  grep -q "^FAIL trunk net $${names[2]} has no routed segment$$" $(TRUNK_BAD)/trunk_report.txt && \
	  test $$(grep '^FAIL narrow segment' $(TRUNK_BAD)/trunk_report.txt | grep -cv "net $${names[0]},") -eq 0
	! TRUNK_LAYOUT=$(TRUNK_BAD)/missing.odb TRUNK_TAPER_LIMIT=$(TRUNK_TAPER_LIMIT) timeout 900 $(PNR) scripts/trunk_report.tcl \
	  > $(TRUNK_BAD)/missing.txt 2>&1
	grep -q '^FAIL no layout $(TRUNK_BAD)/missing.odb' $(TRUNK_BAD)/missing.txt
	@echo "the trunk report refuses the narrowed net, the net without its rule, the net without a wire and the missing layout"

# release 1.4's layout under this commit's power check
# BASE_BUILD is the build folder of release 1.4's commit after its make signoff, which leaves the routed layout
# and the activity of every load there
BASE_BUILD ?=
BASE_POWER_DIR = $(MEASURE_DIR)/power_base

.PHONY: power-base
power-base: CHECK_POWER_DEF = $(BASE_BUILD)/flow/6_final.def
power-base: CHECK_POWER_SPEF = $(BASE_BUILD)/flow/6_final.spef
power-base: scripts/check_power.tcl
	@test -n "$(BASE_BUILD)" || { echo "FAIL no BASE_BUILD given"; exit 1; }
	rm -rf $(BASE_POWER_DIR) && mkdir -p $(BASE_POWER_DIR)
	$(foreach load,$(POWER_LOADS) $(POWER_REPORTED_LOADS),cp $(BASE_BUILD)/checks/power/6_final/$(load).saif \
	  $(BASE_BUILD)/checks/power/6_final/$(load).log $(BASE_POWER_DIR)/ &&) true
	$(call power_check,$(BASE_POWER_DIR),$(BASE_POWER_DIR)/check_power.log)

# the sign-off command's power engine at each load, grouped as the power check groups its own figures
# ENGINE_FLOW is a build's flow folder, and ENGINE_GROUPS the membership that the power check wrote for it.
# Each speed grade runs under its own configuration, whose design file sets the bench's clk period.
ENGINE_FLOW ?= $(FLOW_DIR)
ENGINE_GROUPS ?= $(CHECKS_DIR)/power/6_final/groups.tsv
ENGINE_DIR = $(MEASURE_DIR)/power_engine
ENGINE_144_GROUPS ?= $(CHECKS_DIR)/power_144/6_final/groups.tsv
ENGINE_144_DIR = $(MEASURE_DIR)/power_engine_144
ENGINE_LOADS = fullload halfload idle
ENGINE_THREADS = 4

# configuration, output folder
define engine_runs
	rm -rf $(2) && mkdir -p $(2)
	for load in $(ENGINE_LOADS); do \
	  signoff run $(1) -j $(ENGINE_THREADS) --only power -D flow=$(ENGINE_FLOW) \
	    -D layout=$(ENGINE_FLOW)/6_final -D workload=test=$$load --out $(2)/$$load \
	    > $(2)/$$load.log 2>&1 & \
	done; wait
endef

# membership, output folder, grade in MHz, figure prefix, run folder of each load
engine_summary = python3 scripts/power_engine.py --groups $(1) --grade $(3) --figures $(4) \
  $(foreach load,$(ENGINE_LOADS),--run $(load) $(or $(5),$(2)/$(load)))

.PHONY: power-engine power-engine-bad power-engine-144 power-engine-144-bad
power-engine: $(ENGINE_GROUPS)
	$(call engine_runs,signoff/cutbank_asw.toml,$(ENGINE_DIR))
	$(call engine_summary,$(ENGINE_GROUPS),$(ENGINE_DIR),120,engine) | tee $(ENGINE_DIR)/power_engine.txt
	grep -q '^PASS' $(ENGINE_DIR)/power_engine.txt

power-engine-144: $(ENGINE_144_GROUPS)
	$(call engine_runs,signoff/cutbank_asw_144.toml,$(ENGINE_144_DIR))
	$(call engine_summary,$(ENGINE_144_GROUPS),$(ENGINE_144_DIR),144,engine_144) | tee $(ENGINE_144_DIR)/power_engine.txt
	grep -q '^PASS' $(ENGINE_144_DIR)/power_engine.txt

# the full-load run given for every load breaks both shares, a missing run is refused, and so are the runs of
# the other grade and a report without the clk period
engine_no_period = import json, sys; report = json.load(open(sys.argv[1])); power = report["checks"]["power"]; \
  power["items"] = [item for item in power["items"] if item["name"] != "period/clk"]; json.dump(report, open(sys.argv[2], "w"))

define engine_bad
	test -f $(2)/fullload/report.json
	! $(call engine_summary,$(1),$(2),$(3),$(4),$(2)/fullload) > $(2)/bad_shares.txt
	grep -q '^FAIL halfload draws 100.0% of full load' $(2)/bad_shares.txt
	grep -q '^FAIL idle draws 100.0% of full load' $(2)/bad_shares.txt
	! python3 scripts/power_engine.py --groups $(1) --grade $(3) --run fullload $(2)/fullload \
	  --run halfload $(2)/missing --run idle $(2)/idle > $(2)/bad_missing.txt
	grep -q '^FAIL power engine: no report in $(2)/missing' $(2)/bad_missing.txt
	! $(call engine_summary,$(1),$(2),$(5),$(4)) > $(2)/bad_grade.txt
	grep -q "^FAIL power engine: $(2)/fullload: clk at [0-9.]* ns, not at the $(5) MHz grade's" $(2)/bad_grade.txt
	mkdir -p $(2)/no_period
	python3 -c '$(engine_no_period)' $(2)/fullload/report.json $(2)/no_period/report.json
	! python3 scripts/power_engine.py --groups $(1) --run fullload $(2)/no_period > $(2)/bad_period.txt
	grep -q '^FAIL power engine: $(2)/no_period: no clk period in the power check' $(2)/bad_period.txt
endef

power-engine-bad: $(ENGINE_GROUPS)
	$(call engine_bad,$(ENGINE_GROUPS),$(ENGINE_DIR),120,engine,144)
	@echo "the engine summary refuses full-load activity for every load, a missing run, runs at 144 MHz and no period"

power-engine-144-bad: $(ENGINE_144_GROUPS)
	$(call engine_bad,$(ENGINE_144_GROUPS),$(ENGINE_144_DIR),144,engine_144,120)
	@echo "the 144 MHz engine summary refuses full-load activity for every load, a missing run, runs at 120 MHz and no period"

# clock tree power and structure
# one session for each load, each reading the three corners' parasitics for the clock pin slews and arrivals.
# The clock pin slew limit at the typical corner is the sign-off command's.
CLOCK_TREE_FLOW ?= $(FLOW_DIR)
CLOCK_TREE_SAIF_DIR ?= $(CHECKS_DIR)/power/6_final
CLOCK_TREE_DIR ?= $(MEASURE_DIR)/clock_tree
CLOCK_TREE_LOADS = fullload halfload idle
CLOCK_TREE_SLEW_LIMIT = 0.150
CLOCK_TREE_SPEFS = slow $(CLOCK_TREE_FLOW)/6_final_slow.spef typ $(CLOCK_TREE_FLOW)/6_final.spef \
  fast $(CLOCK_TREE_FLOW)/6_final_fast.spef
clock_tree_files = CORNERS='slow typ fast' CLOCK_TREE_LAYOUT=$(1) CLOCK_TREE_SPEFS='$(or $(5),$(CLOCK_TREE_SPEFS))' \
  CLOCK_TREE_SAIF_DIR=$(2) CLOCK_TREE_LOAD=$(3) CLOCK_TREE_SCOPE=$(BENCH_TOP)/dut \
  CLOCK_TREE_SLEW_LIMIT=$(CLOCK_TREE_SLEW_LIMIT) CLOCK_TREE_INSTANCES=$(4)
CLOCK_TREE_TARGETS = $(addprefix clock-tree-report-,$(CLOCK_TREE_LOADS))

.PHONY: clock-tree-report clock-tree-report-bad $(CLOCK_TREE_TARGETS)
clock-tree-report: $(CLOCK_TREE_TARGETS)

$(CLOCK_TREE_TARGETS): clock-tree-report-%: $(CLOCK_TREE_FLOW)/6_final.odb scripts/clock_tree_report.tcl
	$(call measure,$(call clock_tree_files,$<,$(CLOCK_TREE_SAIF_DIR),$*,$(CLOCK_TREE_DIR)/$*.instances.rpt),$(CLOCK_TREE_DIR)/$*.txt,scripts/clock_tree_report.tcl)

# a final layout whose first leaf that drives flops alone has its output taken off the net, an activity
# folder without the idle load, and a typical SPEF without the clk port's net
CLOCK_TREE_BAD = $(MEASURE_DIR)/clock_tree_bad
CLOCK_TREE_BAD_SPEFS = slow $(CLOCK_TREE_FLOW)/6_final_slow.spef typ $(CLOCK_TREE_BAD)/6_final.spef \
  fast $(CLOCK_TREE_FLOW)/6_final_fast.spef

clock-tree-report-bad: $(CLOCK_TREE_FLOW)/6_final.odb scripts/clock_tree_report.tcl tests/cases/clock_leaf_open.tcl
	rm -rf $(CLOCK_TREE_BAD) && mkdir -p $(CLOCK_TREE_BAD)/activity
	GOOD_LAYOUT=$< BAD_LAYOUT=$(CLOCK_TREE_BAD)/6_final.odb $(PNR) tests/cases/clock_leaf_open.tcl \
	  > $(CLOCK_TREE_BAD)/clock_leaf_open.log 2>&1 || { cat $(CLOCK_TREE_BAD)/clock_leaf_open.log; exit 1; }
	grep '^opened' $(CLOCK_TREE_BAD)/clock_leaf_open.log
	! $(call clock_tree_files,$(CLOCK_TREE_BAD)/6_final.odb,$(CLOCK_TREE_SAIF_DIR),fullload,$(CLOCK_TREE_BAD)/fullload.instances.rpt) \
	  timeout 900 $(PNR) scripts/clock_tree_report.tcl > $(CLOCK_TREE_BAD)/leaf_open.txt 2>&1
	grep '^FAIL' $(CLOCK_TREE_BAD)/leaf_open.txt
	names=($$(sed -n 's/^opened \([^ ]*\) ([^)]*), flops \([^ ]*\) and .*$$/\1 \2/p' $(CLOCK_TREE_BAD)/clock_leaf_open.log)); \
	  test $${#names[@]} -eq 2 && \
	  grep -qF "FAIL flop $${names[1]} gets no clock from the tree" $(CLOCK_TREE_BAD)/leaf_open.txt && \
	  grep -qF "FAIL clock buffer $${names[0]} (" $(CLOCK_TREE_BAD)/leaf_open.txt && \
	  grep -q '^FAIL clock buffer .* falls in 0 parts' $(CLOCK_TREE_BAD)/leaf_open.txt
	! grep -q '^PASS' $(CLOCK_TREE_BAD)/leaf_open.txt
	cp $(CLOCK_TREE_SAIF_DIR)/fullload.saif $(CLOCK_TREE_SAIF_DIR)/fullload.log $(CLOCK_TREE_BAD)/activity/
	! $(call clock_tree_files,$<,$(CLOCK_TREE_BAD)/activity,idle,$(CLOCK_TREE_BAD)/idle.instances.rpt) \
	  timeout 900 $(PNR) scripts/clock_tree_report.tcl > $(CLOCK_TREE_BAD)/no_idle.txt 2>&1
	grep -q '^FAIL no activity or log of test=idle in $(CLOCK_TREE_BAD)/activity$$' $(CLOCK_TREE_BAD)/no_idle.txt
	awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "clk" {id = $$1} $$1 == "*D_NET" && $$2 == id {skip = 1} !skip {print} \
	  skip && $$1 == "*END" {skip = 0}' $(CLOCK_TREE_FLOW)/6_final.spef > $(CLOCK_TREE_BAD)/6_final.spef
	test $$(grep -c '^\*D_NET' $(CLOCK_TREE_BAD)/6_final.spef) -eq $$(( $$(grep -c '^\*D_NET' $(CLOCK_TREE_FLOW)/6_final.spef) - 1 ))
	! $(call clock_tree_files,$<,$(CLOCK_TREE_SAIF_DIR),idle,$(CLOCK_TREE_BAD)/idle.instances.rpt,$(CLOCK_TREE_BAD_SPEFS)) \
	  timeout 900 $(PNR) scripts/clock_tree_report.tcl > $(CLOCK_TREE_BAD)/no_clk_net.txt 2>&1
	grep -q '^FAIL clock net clk has no wire capacitance at the typ corner$$' $(CLOCK_TREE_BAD)/no_clk_net.txt
	! grep -q '^FAIL clock net .* at the \(slow\|fast\) corner' $(CLOCK_TREE_BAD)/no_clk_net.txt
	@echo "the clock tree report refuses the flops cut off their leaf, the buffer in no part, the missing load and" \
	  "the clock net without parasitics"

# paths by class at a speed grade
# GRADE_NETLIST and GRADE_PARASITICS (a folder with sign-off's SPEF of each corner) default to this build's
# sign-off run; another build's are given the same way, as for release 1.5's layout in run r46
GRADE_PERIOD_NS ?= 6.944
GRADE_NETLIST ?= $(FLOW_DIR)/6_final.v
GRADE_PARASITICS ?= $(BUILD_DIR)/signoff/full_144/parasitics
GRADE_DIR = $(MEASURE_DIR)/grade_paths_$(subst .,_,$(GRADE_PERIOD_NS))
GRADE_PATHS = sta -no_init -no_splash -threads 4 -exit scripts/grade_paths.tcl
GRADE_RUNS = func:slow:max:slow_1p08V_125C shift:slow:max:slow_1p08V_125C func:fast:min:fast_1p32V_m40C \
  func:slow:min:slow_1p08V_125C

.PHONY: grade-paths
grade-paths: scripts/grade_paths.tcl
	rm -rf $(GRADE_DIR) && mkdir -p $(GRADE_DIR)
	for run in $(GRADE_RUNS); do \
	  IFS=: read mode corner delay spef <<< "$$run"; \
	  CLK_PERIOD_NS=$(GRADE_PERIOD_NS) CHECK_NETLIST=$(GRADE_NETLIST) CHECK_SPEF=$(GRADE_PARASITICS)/$$spef.spef \
	    CHECK_SDC=constraints/cutbank_asw.$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_DELAY=$$delay GRADE_NEAR_NS=0.15 timeout 900 $(GRADE_PATHS) > $(GRADE_DIR)/$${mode}_$${corner}_$$delay.log 2>&1 & \
	done; wait
	failed=0; for log in $(GRADE_DIR)/*.log; do \
	  echo "== $$log"; grep -E '^(clock|FIGURE|class|delay cells|PASS|FAIL)' $$log; tail -1 $$log | grep -q '^PASS' || failed=1; \
	done; test $$failed -eq 0

# a layout at the ECO stage's input, on the sign-off command's parasitics of the 144 MHz grade: paths by class
# and the clock table at three corners, for judging a change to the clock tree before the ECO. LEVER_INPUT names
# another sign-off output folder, such as a slack run on the final layout.
LEVER_INPUT = $(ECO_INPUT)
LEVER_DIR = $(MEASURE_DIR)/$(notdir $(LEVER_INPUT))
LEVER_SPEF_slow = slow_1p08V_125C
LEVER_SPEF_typ = typ_1p20V_25C
LEVER_SPEF_fast = fast_1p32V_m40C

.PHONY: lever-figures
lever-figures: $(LEVER_INPUT)/report.json scripts/integration_timing.tcl scripts/grade_paths.tcl
	rm -rf $(LEVER_DIR) && mkdir -p $(LEVER_DIR)
	ln -s $(abspath $(LEVER_INPUT))/layout/final.v $(LEVER_DIR)/$(DESIGN_NAME).v
	$(foreach corner,$(INTEGRATION_CORNERS),ln -s $(abspath $(LEVER_INPUT))/parasitics/$(LEVER_SPEF_$(corner)).spef \
	  $(LEVER_DIR)/$(handoff_spef_$(corner));)
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(SDC_FILE)) > $(LEVER_DIR)/func_144.sdc
	$(MAKE) --no-print-directory grade-paths GRADE_PERIOD_NS=6.944 GRADE_NETLIST=$(LEVER_INPUT)/layout/final.v \
	  GRADE_PARASITICS=$(LEVER_INPUT)/parasitics > $(LEVER_DIR)/grade_paths.log 2>&1; echo "paths by class: status $$?"
	grep -A1 -E '^== .*func_(slow_max|fast_min)' $(LEVER_DIR)/grade_paths.log
	grep -E '^(class (sram_read|sram_inputs|ports)|delay cells|FIGURE (setup|hold)_wns)' $(LEVER_DIR)/grade_paths.log
	$(foreach corner,$(INTEGRATION_CORNERS),(export CLK_PERIOD_NS=6.944; \
	  $(call integration_timing,144,$(corner),$(LEVER_DIR)/func_144.sdc,$(LEVER_DIR)/clock_$(corner).log,$(LEVER_DIR))) \
	  | grep -E '^(sram|FIGURE (span|clock|register|latest|earliest|mean|crossing)|PASS|FAIL)';)
