SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
# built views and reports are kept, so that a later call does not write them again
.SECONDARY:

BUILD_DIR ?= build
FLOW_DIR = $(BUILD_DIR)/flow
export RESULTS_DIR = $(FLOW_DIR)
export REPORTS_DIR = $(FLOW_DIR)/reports
export LOG_DIR = $(FLOW_DIR)/logs
SUMS = $(FLOW_DIR)/sums

include flow/config.mk
include tools/tools.mk

# rtl sources in design.json order, else every file under rtl/
export VERILOG_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
export VERILOG_INCLUDE_DIRS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
export SYNTH_NETLIST = $(FLOW_DIR)/1_synth.v
export SYNTH_STAGES = $(FLOW_DIR)/synth_stages
export SYNTH_REPORT = $(REPORTS_DIR)/1_synth.rpt

.PHONY: all synth floorplan place cts route eco span-trim gds handoff signoff check-cts-faults equiv early check-floorplan check-floorplan-bad check-place-faults bench ci clean-flow FORCE
all: place

# content sums
# a stage reruns when the sum of its inputs or the value of a setting changes. The sum file is rewritten only
# then, so dates alone never trigger a stage.
SETTING_NAMES := $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/config.mk)

$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@$(foreach name,$(SETTING_NAMES),echo '$(name)=$($(name))' >> $@.new;)
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# each stage logs its output and its run time in seconds.
define run_stage
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(LOG_DIR)/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/$(2).time
endef

SETUP = flow/setup.tcl flow/config.mk $(SDC_FILE) $(SDC_HELPER)

# synthesis
$(SUMS)/synth.sum: $(VERILOG_FILES) tools/synth.tcl $(SDC_FILE) $(SDC_HELPER) flow/config.mk $(SLOW_LIB_FILES)
$(SYNTH_NETLIST): $(SUMS)/synth.sum
	rm -rf $(SYNTH_STAGES)
	$(call run_stage,$(SYNTH),1_synth)
synth: $(SYNTH_NETLIST)

# floorplan, scan swap and power grid
$(SUMS)/floorplan.sum: $(SYNTH_NETLIST) flow/floorplan.tcl $(SETUP) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(PINS_FROM_ABSTRACT)
$(FLOW_DIR)/2_1_floorplan.odb: $(SUMS)/floorplan.sum
	$(call run_stage,$(PNR) flow/floorplan.tcl,2_1_floorplan)

$(SUMS)/scan_swap.sum: $(FLOW_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(SETUP)
$(FLOW_DIR)/2_2_scan_swap.odb: $(SUMS)/scan_swap.sum
	$(call run_stage,$(PNR) flow/scan_swap.tcl,2_2_scan_swap)

$(SUMS)/pdn.sum: $(FLOW_DIR)/2_2_scan_swap.odb flow/pdn.tcl $(SETUP)
$(FLOW_DIR)/2_3_pdn.odb: $(SUMS)/pdn.sum
	$(call run_stage,$(PNR) flow/pdn.tcl,2_3_pdn)

floorplan: $(FLOW_DIR)/2_3_pdn.odb

# placement
$(SUMS)/global_place.sum: $(FLOW_DIR)/2_3_pdn.odb flow/global_place.tcl $(SETUP)
$(FLOW_DIR)/3_1_global_place.odb: $(SUMS)/global_place.sum
	$(call run_stage,$(PNR) flow/global_place.tcl,3_1_global_place)

$(SUMS)/scan_stitch.sum: $(FLOW_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(SETUP)
$(FLOW_DIR)/3_2_scan_stitch.odb: $(SUMS)/scan_stitch.sum
	$(call run_stage,$(PNR) flow/scan_stitch.tcl,3_2_scan_stitch)

$(SUMS)/detail_place.sum: $(FLOW_DIR)/3_2_scan_stitch.odb flow/detail_place.tcl flow/tie_cells.tcl $(SETUP)
$(FLOW_DIR)/3_3_detail_place.odb: $(SUMS)/detail_place.sum
	$(call run_stage,$(PNR) flow/detail_place.tcl,3_3_detail_place)

$(SUMS)/place_report.sum: $(FLOW_DIR)/3_3_detail_place.odb flow/place_report.tcl $(SETUP)
$(FLOW_DIR)/3_place.def: $(SUMS)/place_report.sum
	$(call run_stage,$(PNR) flow/place_report.tcl,3_4_place_report)

$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.def

place: $(FLOW_DIR)/3_place.def

# clock tree, shift-mode hold and the clock budget
$(SUMS)/cts.sum: $(FLOW_DIR)/3_3_detail_place.odb flow/cts.tcl $(SETUP)
$(FLOW_DIR)/4_1_cts.odb: $(SUMS)/cts.sum
	$(call run_stage,$(PNR) flow/cts.tcl,4_1_cts)

$(SUMS)/shift_hold.sum: $(FLOW_DIR)/4_1_cts.odb flow/shift_hold.tcl $(SETUP) $(SHIFT_SDC_FILE)
$(FLOW_DIR)/4_2_shift_hold.odb: $(SUMS)/shift_hold.sum
	$(call run_stage,$(PNR) flow/shift_hold.tcl,4_2_shift_hold)

$(SUMS)/cts_report.sum: $(FLOW_DIR)/4_2_shift_hold.odb flow/cts_report.tcl $(SETUP)
$(FLOW_DIR)/4_cts.odb: $(SUMS)/cts_report.sum
	$(call run_stage,$(PNR) flow/cts_report.tcl,4_3_cts_report)

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb

cts: $(FLOW_DIR)/4_cts.def

# routing
$(SUMS)/global_route.sum: $(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/port_antenna.tcl flow/spare_cells.tcl $(SETUP)
$(FLOW_DIR)/5_1_global_route.odb: $(SUMS)/global_route.sum
	$(call run_stage,$(PNR) flow/global_route.tcl,5_1_global_route)

$(FLOW_DIR)/5_1_global_route.guide: $(FLOW_DIR)/5_1_global_route.odb

$(SUMS)/route.sum: $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/5_1_global_route.guide flow/route.tcl $(SETUP)
$(FLOW_DIR)/5_2_route.odb: $(SUMS)/route.sum
	$(call run_stage,$(PNR) flow/route.tcl,5_2_route)

$(FLOW_DIR)/5_2_route.def: $(FLOW_DIR)/5_2_route.odb

route: $(FLOW_DIR)/5_2_route.odb

# eco on sign-off's parasitics
# sign-off times the routed layout, and the eco repairs what it finds on the same parasitics. A failing
# check is the eco's input, so only a run that ends in error stops here.
ECO_INPUT = $(BUILD_DIR)/signoff/eco_input

# The layout is built against the 144 MHz grade, so the eco reads that grade's timing.
ECO_CONFIG = signoff/cutbank_asw_144.toml

$(SUMS)/eco_input.sum: $(FLOW_DIR)/5_2_route.def $(SYNTH_NETLIST) $(SDC_FILE) $(SHIFT_SDC_FILE) $(ECO_CONFIG) \
  signoff/cutbank_asw_144.limits.toml design_144.json
$(ECO_INPUT)/report.json: $(SUMS)/eco_input.sum
	signoff run $(ECO_CONFIG) -j $(THREADS) --only slack,electrical -D flow=$(FLOW_DIR) -D layout=$(FLOW_DIR)/5_2_route \
	  --out $(ECO_INPUT) > $(LOG_DIR)/5_3_eco_input.log 2>&1; test $$? -le 1
	tail -3 $(LOG_DIR)/5_3_eco_input.log

$(SUMS)/eco.sum: $(FLOW_DIR)/5_2_route.odb $(ECO_INPUT)/report.json flow/eco.tcl flow/eco_steps.tcl $(HOLD_REPAIR_HOOK) \
  $(SETUP) $(SHIFT_SDC_FILE)
$(FLOW_DIR)/5_3_eco.odb: $(SUMS)/eco.sum
	$(call run_stage,ECO_PARASITICS=$(ECO_INPUT)/parasitics $(PNR) flow/eco.tcl,5_3_eco)

eco: $(FLOW_DIR)/5_3_eco.odb

# span trim on the extracted ECO result, in two passes
# each pass reads the extraction of the routed stage before it, made as the final stage extracts
TRIM_SCRIPTS = flow/span_trim.tcl flow/eco_steps.tcl $(HOLD_REPAIR_HOOK) $(SETUP) $(SHIFT_SDC_FILE)

$(SUMS)/eco_extract.sum: $(FLOW_DIR)/5_3_eco.odb flow/eco_extract.tcl flow/extract.tcl $(SETUP) $(RCX_RULES)
$(FLOW_DIR)/5_3_eco_slow.spef: $(SUMS)/eco_extract.sum
	$(call run_stage,EXTRACT_STAGE=5_3_eco $(PNR) flow/eco_extract.tcl,5_4_extract)
$(FLOW_DIR)/5_3_eco_fast.spef: $(FLOW_DIR)/5_3_eco_slow.spef

$(SUMS)/span_trim.sum: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco_slow.spef $(FLOW_DIR)/5_3_eco_fast.spef $(TRIM_SCRIPTS)
$(FLOW_DIR)/5_4_span.odb: $(SUMS)/span_trim.sum
	$(call run_stage,SPAN_TRIM_FROM=5_3_eco SPAN_TRIM_TO=5_4_span $(PNR) flow/span_trim.tcl,5_4_span)

$(SUMS)/span_extract.sum: $(FLOW_DIR)/5_4_span.odb flow/eco_extract.tcl flow/extract.tcl $(SETUP) $(RCX_RULES)
$(FLOW_DIR)/5_4_span_slow.spef: $(SUMS)/span_extract.sum
	$(call run_stage,EXTRACT_STAGE=5_4_span $(PNR) flow/eco_extract.tcl,5_5_extract)
$(FLOW_DIR)/5_4_span_fast.spef: $(FLOW_DIR)/5_4_span_slow.spef

$(SUMS)/span_trim_2.sum: $(FLOW_DIR)/5_4_span.odb $(FLOW_DIR)/5_4_span_slow.spef $(FLOW_DIR)/5_4_span_fast.spef $(TRIM_SCRIPTS)
$(FLOW_DIR)/5_5_span.odb: $(SUMS)/span_trim_2.sum
	$(call run_stage,SPAN_TRIM_FROM=5_4_span SPAN_TRIM_TO=5_5_span $(PNR) flow/span_trim.tcl,5_5_span)

span-trim: $(FLOW_DIR)/5_5_span.odb

# final layout, netlist, parasitics and gds
$(SUMS)/finish.sum: $(FLOW_DIR)/5_5_span.odb flow/finish.tcl flow/extract.tcl $(SETUP) $(RCX_RULES)
$(FLOW_DIR)/6_final.def: $(SUMS)/finish.sum
	$(call run_stage,$(PNR) flow/finish.tcl,6_1_finish)

# the nominal extraction, and copies whose capacitance is scaled for the slow and fast corners
FINAL_SPEFS = $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_fast.spef

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FINAL_SPEFS) $(FLOW_DIR)/6_final.sdc: $(FLOW_DIR)/6_final.def

$(SUMS)/gds.sum: $(FLOW_DIR)/6_final.def scripts/merge_gds.py $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SC_GDS) $(SRAM_GDS)
$(FLOW_DIR)/6_final.gds: $(SUMS)/gds.sum
	$(call run_stage,QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def=$(FLOW_DIR)/6_final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(SC_GDS) $(SRAM_GDS)" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out=$@,6_2_gds)

gds: $(FLOW_DIR)/6_final.gds

# hand-off views
# each corner's timing view comes from a session with only that corner's libraries, so that no corner's
# clock-to-output leaks into another's.
VIEW_CORNERS = slow typ fast

# one set of functional constraints for each speed grade, at the clk period that the grade's sign-off
# configuration gives (specification, section Speed grades)
HANDOFF_GRADES = 120 144
grade_config_120 = signoff/cutbank_asw.toml
grade_config_144 = signoff/cutbank_asw_144.toml
grade_period = $(shell sed -n 's/^vars = { CLK_PERIOD_NS = "\([0-9.]*\)" }$$/\1/p' $(grade_config_$(1)))
HANDOFF_MODES = $(addprefix func_,$(HANDOFF_GRADES)) shift
corner_spef_slow = $(FLOW_DIR)/6_final_slow.spef
corner_spef_typ = $(FLOW_DIR)/6_final.spef
corner_spef_fast = $(FLOW_DIR)/6_final_fast.spef
VIEWS = $(FLOW_DIR)/views
HANDOFF = $(BUILD_DIR)/handoff
RELEASED = views
mode_sdc_func_120 = $(SDC_FILE)
mode_sdc_func_144 = $(SDC_FILE)
mode_sdc_shift = $(SHIFT_SDC_FILE)
mode_period_func_120 := $(call grade_period,120)
mode_period_func_144 := $(call grade_period,144)
mode_period_shift = $(CLK_PERIOD_NS)

# constraints of each mode on the final layout, sourcing nothing
# the functional constraints read clk's period from CLK_PERIOD_NS, so each grade's sum records its own period
# in place of the flow's
$(SUMS)/sdc_func_120.sum: private CLK_PERIOD_NS = $(mode_period_func_120)
$(SUMS)/sdc_func_144.sum: private CLK_PERIOD_NS = $(mode_period_func_144)
$(SUMS)/sdc_func_120.sum $(SUMS)/sdc_func_144.sum: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/handoff_sdc.tcl $(SETUP)
$(SUMS)/sdc_shift.sum: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/handoff_sdc.tcl $(SETUP) $(SHIFT_SDC_FILE)
$(VIEWS)/$(DESIGN_NAME).%.sdc: $(SUMS)/sdc_%.sum
	@mkdir -p $(VIEWS)
	$(call run_stage,CLK_PERIOD_NS=$(mode_period_$*) MODE_SDC=$(mode_sdc_$*) HANDOFF_SDC=$@ $(PNR) flow/handoff_sdc.tcl,7_sdc_$*)

# the timing views are characterized at 144 MHz, the grade that the layout is built against
$(VIEWS)/$(DESIGN_NAME)_views.sdc: $(VIEWS)/$(DESIGN_NAME).func_144.sdc flow/view_sdc.tcl
	tclsh flow/view_sdc.tcl $< $@

# timing views and abstract
$(SUMS)/views.sum: $(FLOW_DIR)/6_final.odb $(FINAL_SPEFS) $(VIEWS)/$(DESIGN_NAME)_views.sdc flow/abstract.tcl \
  $(VIEW_TIMING_HOOK) $(SETUP) $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES)
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(SUMS)/views.sum
	@mkdir -p $(VIEWS)
	$(call run_stage,CORNERS=$* VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/$(DESIGN_NAME)_views.sdc VIEW_SPEF=$(corner_spef_$*) \
	  $(PNR) flow/abstract.tcl,7_views_$*)

$(VIEWS)/$(DESIGN_NAME).abstract.lef: $(VIEWS)/$(DESIGN_NAME)_slow.lib

# antenna areas of the signal pins
LEF_ANTENNA = python3 scripts/lef_antenna.py --def $(FLOW_DIR)/6_final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS)

$(SUMS)/antenna.sum: $(VIEWS)/$(DESIGN_NAME).abstract.lef $(FLOW_DIR)/6_final.def scripts/lef_antenna.py $(SC_LEF) $(ADDITIONAL_LEFS)
$(VIEWS)/$(DESIGN_NAME).lef: $(SUMS)/antenna.sum
	$(LEF_ANTENNA) --abstract $(VIEWS)/$(DESIGN_NAME).abstract.lef --out $@ > $(REPORTS_DIR)/7_antenna.rpt \
	  || { cat $(REPORTS_DIR)/7_antenna.rpt; exit 1; }
	tail -1 $(REPORTS_DIR)/7_antenna.rpt

# an abstract with a pin that the layout does not have must stop the antenna step before it writes anything
check-antenna-bad: $(VIEWS)/$(DESIGN_NAME).abstract.lef $(FLOW_DIR)/6_final.def tests/cases/abstract_antenna_bad.sed
	@mkdir -p $(CHECKS_DIR)/antenna_bad
	rm -f $(CHECKS_DIR)/antenna_bad/$(DESIGN_NAME).lef
	sed -f tests/cases/abstract_antenna_bad.sed $< > $(CHECKS_DIR)/antenna_bad/$(DESIGN_NAME).abstract.lef
	! cmp -s $< $(CHECKS_DIR)/antenna_bad/$(DESIGN_NAME).abstract.lef
	! $(LEF_ANTENNA) --abstract $(CHECKS_DIR)/antenna_bad/$(DESIGN_NAME).abstract.lef \
	  --out $(CHECKS_DIR)/antenna_bad/$(DESIGN_NAME).lef > $(CHECKS_DIR)/antenna_bad/lef_antenna.txt
	grep '^error' $(CHECKS_DIR)/antenna_bad/lef_antenna.txt
	grep -q '^error: pin ghost_in of the abstract is not a port of the DEF' $(CHECKS_DIR)/antenna_bad/lef_antenna.txt
	test ! -e $(CHECKS_DIR)/antenna_bad/$(DESIGN_NAME).lef
	@echo "the antenna step refuses the pin without a net"

# released copies
# the router writes its own name into the first line of each file. Released copies name the make target and
# the script there instead, and a first line that is not a comment stops the rule.
release = sed -e '1s|^\#.*|\# generated by make handoff: $(2)|' -e '1s|^/\*.*\*/$$|/* generated by make handoff: $(2) */|' \
  $(1) > $@ && head -1 $@ | grep -qF 'generated by make handoff: $(2)'

$(HANDOFF)/$(DESIGN_NAME).lef: $(VIEWS)/$(DESIGN_NAME).lef
	@mkdir -p $(@D)
	$(call release,$<,flow/abstract.tcl and scripts/lef_antenna.py)

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME)_%.lib
	@mkdir -p $(@D)
	$(call release,$<,flow/abstract.tcl at the $* corner)

$(HANDOFF)/$(DESIGN_NAME).%.sdc: $(VIEWS)/$(DESIGN_NAME).%.sdc
	@mkdir -p $(@D)
	$(call release,$<,flow/handoff_sdc.tcl from $(mode_sdc_$*)$(if $(filter func_%,$*), at CLK_PERIOD_NS=$(mode_period_$*)))

$(HANDOFF)/$(DESIGN_NAME).gds: $(FLOW_DIR)/6_final.gds
$(HANDOFF)/$(DESIGN_NAME).v: $(FLOW_DIR)/6_final.v
$(HANDOFF)/$(DESIGN_NAME).spef: $(FLOW_DIR)/6_final.spef
$(HANDOFF)/$(DESIGN_NAME)_slow.spef: $(FLOW_DIR)/6_final_slow.spef
$(HANDOFF)/$(DESIGN_NAME)_fast.spef: $(FLOW_DIR)/6_final_fast.spef
$(HANDOFF)/$(DESIGN_NAME).gds $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME).spef $(HANDOFF)/$(DESIGN_NAME)_slow.spef \
  $(HANDOFF)/$(DESIGN_NAME)_fast.spef:
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .v .spef _slow.spef _fast.spef .lef $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) .scan_chains)
RELEASED_VIEWS = $(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib)

handoff: $(HANDOFF_FILES)
	ls -l $(HANDOFF)

# the released views are committed, and every sign-off run holds them to the hand-off folder's rebuild
.PHONY: release-views
release-views: $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS))
	mkdir -p $(RELEASED)
	cp $^ $(RELEASED)/

# abstract against the final layout
CHECK_ABSTRACT = python3 scripts/check_abstract.py --def $(FLOW_DIR)/6_final.def

check-abstract: $(HANDOFF)/$(DESIGN_NAME).lef $(FLOW_DIR)/6_final.def
	$(CHECK_ABSTRACT) --lef $<

# a copy with one pin moved inside the block and an obstruction on TopMetal2 must be refused for exactly those
# faults
check-abstract-bad: $(HANDOFF)/$(DESIGN_NAME).lef $(FLOW_DIR)/6_final.def tests/cases/abstract_bad.sed
	@mkdir -p $(CHECKS_DIR)/abstract_bad
	sed -f tests/cases/abstract_bad.sed $< > $(CHECKS_DIR)/abstract_bad/$(DESIGN_NAME).lef
	! cmp -s $< $(CHECKS_DIR)/abstract_bad/$(DESIGN_NAME).lef
	! $(CHECK_ABSTRACT) --lef $(CHECKS_DIR)/abstract_bad/$(DESIGN_NAME).lef > $(CHECKS_DIR)/abstract_bad/check_abstract.txt
	grep '^FAIL ' $(CHECKS_DIR)/abstract_bad/check_abstract.txt
	grep -q '^FAIL pin pix_in_valid on edge none, layout west' $(CHECKS_DIR)/abstract_bad/check_abstract.txt
	grep -q '^FAIL pin pix_in_valid shapes' $(CHECKS_DIR)/abstract_bad/check_abstract.txt
	grep -q '^FAIL TopMetal2 holds' $(CHECKS_DIR)/abstract_bad/check_abstract.txt
	test $$(grep '^FAIL ' $(CHECKS_DIR)/abstract_bad/check_abstract.txt | grep -cv 'pix_in_valid\|TopMetal2') -eq 0
	@echo "the abstract check refuses the moved pin and the TopMetal2 obstruction"

# hand-off constraints in a fresh timing session, setup at the slow corner and hold at the fast one
HANDOFF_SDC_CHECK = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_handoff_sdc.tcl

define handoff_sdc_check
	CHECK_SDC=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_NETLIST=$(HANDOFF)/$(DESIGN_NAME).v \
	  CHECK_SPEF=$(HANDOFF)/$(DESIGN_NAME)_$(3).spef CHECK_HANDOFF_DIR=$(HANDOFF) timeout 900 $(HANDOFF_SDC_CHECK) > $(4) 2>&1; \
	  status=$$?; grep -E '^(mode|read|explained|FIGURE|PASS|FAIL)' $(4); test $$status -eq 0 && grep -q '^PASS' $(4)
endef

check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN_NAME).$(mode).sdc) $(HANDOFF)/$(DESIGN_NAME).v \
  $(HANDOFF)/$(DESIGN_NAME)_slow.spef $(HANDOFF)/$(DESIGN_NAME)_fast.spef
	@mkdir -p $(CHECKS_DIR)/handoff_sdc
	failed=0; for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  ($(call handoff_sdc_check,$(HANDOFF)/$(DESIGN_NAME).$${mode}.sdc,$${mode},$${corner},$(CHECKS_DIR)/handoff_sdc/$${mode}_$${corner}.log)) \
	  || failed=$$((failed + 1)); \
	done; done; test $$failed -eq 0

# the functional constraints with a renamed port and a helper sourced from outside must be refused for both
HANDOFF_SDC_BAD_LOG = $(CHECKS_DIR)/handoff_sdc_bad/func_144_slow.log

check-handoff-sdc-bad: $(HANDOFF)/$(DESIGN_NAME).func_144.sdc $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME)_slow.spef \
  tests/cases/handoff_sdc_bad.sed
	@mkdir -p $(CHECKS_DIR)/handoff_sdc_bad
	sed -f tests/cases/handoff_sdc_bad.sed $< > $(CHECKS_DIR)/handoff_sdc_bad/$(DESIGN_NAME).func_144.sdc
	! cmp -s $< $(CHECKS_DIR)/handoff_sdc_bad/$(DESIGN_NAME).func_144.sdc
	! ($(call handoff_sdc_check,$(CHECKS_DIR)/handoff_sdc_bad/$(DESIGN_NAME).func_144.sdc,func_144,slow,$(HANDOFF_SDC_BAD_LOG)))
	grep -q "^FAIL source /opt/signoff/sdc.tcl lies outside" $(HANDOFF_SDC_BAD_LOG)
	grep -q "^FAIL .*port 'pix_in_start' not found" $(HANDOFF_SDC_BAD_LOG)
	@echo "the hand-off constraint check refuses the renamed port and the outside helper"

.PHONY: check-antenna-bad check-abstract check-abstract-bad check-handoff-sdc check-handoff-sdc-bad

# every check of the hand-off folder, with its bad cases
.PHONY: check-handoff
check-handoff: check-abstract check-abstract-bad check-antenna-bad check-handoff-sdc check-handoff-sdc-bad compare-views \
  compare-views-bad check-release-pins check-release-pins-bad compare-release-views compare-release-views-bad

# full sign-off of the final layout, with the project's own checks
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# the own checks of what the sign-off command does not measure, on the routed design
FINAL_CHECKS = check-scan check-xprop check-utilization check-gating check-clock check-power check-power-144 check-isolation \
  check-isolation-bad check-isolation-front-bad
FINAL_CHECK_FILES = CHECK_SCAN_NETLIST=$(FLOW_DIR)/6_final.v CHECK_GATING_NETLIST=$(FLOW_DIR)/6_final.v \
  CHECK_UTILIZATION_DEF=$(FLOW_DIR)/6_final.def CHECK_CLOCK_DEF=$(FLOW_DIR)/6_final.def \
  CHECK_CLOCK_SPEF=$(FLOW_DIR)/6_final_slow.spef CHECK_POWER_NETLIST=$(FLOW_DIR)/6_final.v \
  CHECK_POWER_DEF=$(FLOW_DIR)/6_final.def CHECK_POWER_SPEF=$(FLOW_DIR)/6_final.spef CHECK_ISOLATION_NETLIST=$(FLOW_DIR)/6_final.v

# both speed grades sign off the same build (specification, section Speed grades). A failing grade does not stop
# the other's run, and the rule fails after both.
signoff: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.def $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS)) check-floorplan
	status=0; \
	signoff run signoff/cutbank_asw.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/full $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/cutbank_asw_144.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/full_144 $(SIGNOFF_ARGS) || status=1; \
	test $$status -eq 0
	$(MAKE) --no-print-directory $(FINAL_CHECK_FILES) $(FINAL_CHECKS)

# equivalence, rules in the tool include
equiv: $(FLOW_DIR)/equiv/pass

# early sign-off on the placed layout
# and the 144 MHz grade's configuration, whose constraints the layout is built on, in the lock, design and
# early checks
early: $(FLOW_DIR)/3_place.def
	signoff run signoff/cutbank_asw.toml --early $< --out $(BUILD_DIR)/signoff/early
	signoff run signoff/cutbank_asw_144.toml --only lock,design -j $(THREADS) --out $(BUILD_DIR)/signoff/design_144
	signoff run signoff/cutbank_asw_144.toml --early $< --out $(BUILD_DIR)/signoff/early_144

# floorplan and scan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py
check-floorplan: $(FLOW_DIR)/3_place.def
	$(CHECK_FLOORPLAN) --def $< --floorplan-def $(FLOW_DIR)/2_1_floorplan.def

# a small layout with a turned macro, a pin on the wrong edge and a chain across both clocks must be
# refused for exactly those faults.
check-floorplan-bad:
	@mkdir -p $(REPORTS_DIR)
	! $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def --floorplan-def tests/cases/floorplan_bad.def \
	  > $(REPORTS_DIR)/check_floorplan_bad.txt
	grep -q 'u_lb_tgt.u_lo.u_ram.u_ram has orientation N, planned FS' $(REPORTS_DIR)/check_floorplan_bad.txt
	grep -q 'pix_in_\* are not on the west edge' $(REPORTS_DIR)/check_floorplan_bad.txt
	grep -q 'chain 0 runs on aclk clk, planned clk' $(REPORTS_DIR)/check_floorplan_bad.txt
	@echo "the floorplan check refuses the bad layout"

# the placement report must stop on a stale name, an unconstrained endpoint, overlapping macros and an open
# supply pin.
check-place-faults: $(FLOW_DIR)/3_3_detail_place.odb
	PNR="$(PNR)" tests/place_faults.sh $< $(FLOW_DIR)/faults

# the clock report must stop on a late leaf, a long tree and a leaf over the fanout limit
check-cts-faults: $(FLOW_DIR)/4_2_shift_hold.odb
	PNR="$(PNR)" tests/cts_faults.sh $< $(FLOW_DIR)/cts_faults

# testbench and lock, without a layout
bench:
	signoff run signoff/cutbank_asw.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD_DIR)/signoff/bench

# continuous integration
CI_STEPS = check-tools bench place equiv early check-grade-design check-grade-design-bad check-floorplan check-floorplan-bad check-place-faults \
  check-xprop check-xprop-bad check-scan check-scan-bad check-utilization check-utilization-bad check-gating check-gating-bad check-cts-faults \
  check-fullheight check-assert-startup check-assert-bad check-assert-startup-bad check-isolation check-isolation-bad \
  check-isolation-front-bad bench-bad bench-bad-revision check-gate-checks check-gate-checks-bad fold-equiv fold-equiv-bad \
  fold-equiv-bad-open fold-equiv-bad-capture fold-equiv-mutants
# The bench step (the sign-off command's bench, coverage and mutants) and the proofs against release 1.6 need
# nothing that the other steps build, and they run in a lane of their own beside the other steps; each lane runs
# its steps one after another in listed order. Each lane writes its counts, and the rule adds them up; the bench
# lane's output comes after the other lane's. With the bench step alone in its lane, CI took 21.2 minutes, its
# other lane 8 minutes longer than the bench lane.
CI_BENCH_STEPS = bench fold-equiv fold-equiv-bad fold-equiv-bad-open fold-equiv-bad-capture fold-equiv-mutants
CI_OTHER_STEPS = $(filter-out $(CI_BENCH_STEPS),$(CI_STEPS))
CI_LANES = $(BUILD_DIR)/ci_lanes

ci_lane = passed=0; failed=0; \
	for step in $(2); do \
	  if $(MAKE) --no-print-directory CHECK_ISOLATION_NETLIST=$(FLOW_DIR)/3_place.v $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: make $$step"; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_LANES)/$(1).counts

ci:
	@rm -rf $(CI_LANES) && mkdir -p $(CI_LANES)
	@( $(call ci_lane,bench,$(CI_BENCH_STEPS)) ) > $(CI_LANES)/bench.log 2>&1 & \
	( $(call ci_lane,other,$(CI_OTHER_STEPS)) ); \
	wait; cat $(CI_LANES)/bench.log; \
	passed=0; failed=0; \
	for lane in bench other; do \
	  if [ ! -s $(CI_LANES)/$$lane.counts ]; then echo "lane $$lane wrote no counts"; failed=$$((failed + 1)); continue; fi; \
	  read p f < $(CI_LANES)/$$lane.counts; passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_DIR)/*

# routed layout picture, with the sram clock taps ringed and the sram branches drawn
PICTURE_DEF ?= $(FLOW_DIR)/6_final.def
PICTURE ?= doc/images/cutbank_asw.png

.PHONY: picture
picture:
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd def=$(PICTURE_DEF) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd out=$(PICTURE) -rd width=600

include scripts/checks.mk
include tools/checks.mk
include tools/assertions.mk
include tools/isolation.mk
include scripts/pictures.mk
include scripts/views.mk
include scripts/scan.mk
include scripts/measure.mk
include eco/eco.mk
include eco/layout.mk
include tools/bench_bad.mk
include tools/fold_equiv.mk
include tools/gate_activity.mk
include tools/gate_checks.mk
include eco_revision/revision.mk
