SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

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

.PHONY: all synth floorplan place equiv early check-floorplan check-floorplan-bad check-place-faults bench ci clean-flow FORCE
all: place

# content sums
# a stage reruns when the sum of its inputs or the value of a setting changes. The sum file is rewritten only
# then, so dates alone never trigger a stage.
SETTING_NAMES := $(shell sed -n 's/^export \([A-Z_]*\) .*/\1/p' flow/config.mk)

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
$(SUMS)/floorplan.sum: $(SYNTH_NETLIST) flow/floorplan.tcl $(SETUP) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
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

$(SUMS)/detail_place.sum: $(FLOW_DIR)/3_2_scan_stitch.odb flow/detail_place.tcl $(SETUP)
$(FLOW_DIR)/3_3_detail_place.odb: $(SUMS)/detail_place.sum
	$(call run_stage,$(PNR) flow/detail_place.tcl,3_3_detail_place)

$(SUMS)/place_report.sum: $(FLOW_DIR)/3_3_detail_place.odb flow/place_report.tcl $(SETUP)
$(FLOW_DIR)/3_place.def: $(SUMS)/place_report.sum
	$(call run_stage,$(PNR) flow/place_report.tcl,3_4_place_report)

$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.def

place: $(FLOW_DIR)/3_place.def

# equivalence, rules in the tool include
equiv: $(FLOW_DIR)/equiv/pass

# early sign-off on the placed layout
early: $(FLOW_DIR)/3_place.def
	signoff run signoff/cutbank_asw.toml --early $<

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

# testbench and lock, without a layout
bench:
	signoff run signoff/cutbank_asw.toml --only lock,design,bench

# continuous integration
CI_STEPS = check-tools bench place equiv early check-floorplan check-floorplan-bad check-place-faults
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: make $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_DIR)/*

# layout picture of the placed or routed design
PICTURE_DEF ?= $(FLOW_DIR)/3_place.def
PICTURE ?= doc/images/cutbank_asw.png

.PHONY: picture
picture:
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd def=$(PICTURE_DEF) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd out=$(PICTURE) -rd width=600
