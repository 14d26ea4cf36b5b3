# the metal-only ECO stage on the final layout
# the patch is taken from the synthesis of the patched RTL, mapped onto the spare cells' functions and wired
# to spares in the released database. The final stage and the GDS merge are the layout's own, run on the ECO's
# folder.
ECO_PATCH_DIR = $(ECO_FLOW)/patch

# the start is the final layout, named apart from FLOW_DIR, which the hand-off sub-makes point at the ECO's
# folder. A second change starts from the first one's, whose spares in use it leaves as they are.
ECO_BASE = $(BUILD_DIR)/flow
export ECO_SPARES_IN_USE = $(wildcard $(ECO_BASE)/reports/eco_spares_in_use.txt)
ECO_SPARE_FUNCTIONS = $(sort $(filter-out sg13g2_dfrbpq_1,$(SPARE_CELLS)))

# farthest a patch cell may stand from the point between the cells it reads and feeds, in um
export ECO_SPARE_REACH ?= 400
# each stage logs its output and its run time in the ECO's own folder
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(ECO_FLOW)/logs/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(ECO_FLOW)/logs/$(2).time
endef

export ECO_NET_PREFIX ?= eco_
ECO_SETTINGS = ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPARES_IN_USE=$(ECO_SPARES_IN_USE) \
  ECO_NET_PREFIX=$(ECO_NET_PREFIX)

# --split-registers keeps the released read data logic of a changed register and adds the new term to it
ECO_PATCH_OPTIONS =

$(ECO_FLOW)/sums/eco_patch.sum: $(ECO_BASE)/6_final.v $(ECO_FLOW)/1_synth.v scripts/eco_patch.py $(firstword $(SLOW_LIB_FILES)) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'spare=$(ECO_SPARE_FUNCTIONS) $(ECO_PATCH_OPTIONS)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_PATCH_DIR)/patch.json: $(ECO_FLOW)/sums/eco_patch.sum
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(ECO_BASE)/6_final.v --new $(ECO_FLOW)/1_synth.v --liberty $(firstword $(SLOW_LIB_FILES)) \
	  --patch $(ECO_PATCH_DIR)/patch.v --tcl $(ECO_PATCH_DIR)/patch.tcl --json $@.new --spare-cells $(ECO_SPARE_FUNCTIONS) --barred $(ECO_PATCH_DIR)/barred.txt $(ECO_PATCH_OPTIONS) \
	  > $(ECO_PATCH_DIR)/eco_patch.log || { cat $(ECO_PATCH_DIR)/eco_patch.log; exit 1; }
	mv $@.new $@
	sed -n '/^patched registers/,$$p' $(ECO_PATCH_DIR)/eco_patch.log | grep -v '^  spare_'

$(ECO_PATCH_DIR)/patch.v $(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/barred.txt: $(ECO_PATCH_DIR)/patch.json

$(ECO_PATCH_DIR)/mapped.v: $(ECO_PATCH_DIR)/patch.v $(ECO_PATCH_DIR)/barred.txt tools/eco_map.tcl
	ECO_MAP_LIB=$(firstword $(SLOW_LIB_FILES)) ECO_MAP_BARRED=$(ECO_PATCH_DIR)/barred.txt ECO_MAP_PATCH=$< ECO_MAP_NETLIST=$@ \
	  $(ECO_MAP) > $(ECO_PATCH_DIR)/map.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/map.log; rm -f $@; exit 1; }

# the stage itself, and the final stage on its result
$(ECO_FLOW)/sums/eco_metal.sum: $(ECO_BASE)/6_final.odb $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DIR)/mapped.v flow/eco_metal.tcl \
  $(HOLD_REPAIR_HOOK) $(SETUP) $(SHIFT_SDC_FILE) $(ECO_SPARES_IN_USE) eco/layout.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(ECO_SETTINGS)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_FLOW)/5_3_eco.odb: $(ECO_FLOW)/sums/eco_metal.sum
	@mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	$(call eco_stage,RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports ECO_START_DB=$(ECO_BASE)/6_final.odb \
	  ECO_PATCH_TCL=$(ECO_PATCH_DIR)/patch.tcl ECO_PATCH_NETLIST=$(ECO_PATCH_DIR)/mapped.v $(PNR) flow/eco_metal.tcl,eco_5_3_metal)

$(ECO_FLOW)/reports/eco_spares_used.txt $(ECO_FLOW)/reports/eco_spares_in_use.txt: $(ECO_FLOW)/5_3_eco.odb

$(ECO_FLOW)/sums/eco_finish.sum: $(ECO_FLOW)/5_3_eco.odb flow/finish.tcl $(SETUP) $(RCX_RULES) FORCE
	@{ sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_FLOW)/6_final.def: $(ECO_FLOW)/sums/eco_finish.sum
	$(call eco_stage,RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports $(PNR) flow/finish.tcl,eco_6_1_finish)

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.sdc $(ECO_FLOW)/6_final.spef $(ECO_FLOW)/6_final_slow.spef \
  $(ECO_FLOW)/6_final_fast.spef: $(ECO_FLOW)/6_final.def

$(ECO_FLOW)/sums/eco_gds.sum: $(ECO_FLOW)/6_final.def scripts/merge_gds.py $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SC_GDS) \
  $(SRAM_GDS) FORCE
	@{ sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/sums/eco_gds.sum
	$(call eco_stage,QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def=$(ECO_FLOW)/6_final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(SC_GDS) $(SRAM_GDS)" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out=$@,eco_6_2_gds)

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PATCH_DIR)/mapped.v
eco-layout: $(ECO_FLOW)/6_final.gds

# a reach that no spare flip-flop meets must stop the stage with its message, and write no database
ECO_REACH_BAD = $(ECO_DIR)/reach_bad

.PHONY: eco-reach-bad
eco-reach-bad: $(ECO_BASE)/6_final.odb $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DIR)/mapped.v flow/eco_metal.tcl
	rm -rf $(ECO_REACH_BAD) && mkdir -p $(ECO_REACH_BAD)/reports
	! RESULTS_DIR=$(ECO_REACH_BAD) REPORTS_DIR=$(ECO_REACH_BAD)/reports ECO_START_DB=$(ECO_BASE)/6_final.odb \
	  ECO_PATCH_TCL=$(ECO_PATCH_DIR)/patch.tcl ECO_PATCH_NETLIST=$(ECO_PATCH_DIR)/mapped.v ECO_SPARE_REACH=5 \
	  $(PNR) flow/eco_metal.tcl > $(ECO_REACH_BAD)/eco_metal.log 2>&1
	grep '^error: ' $(ECO_REACH_BAD)/eco_metal.log
	grep -q '^error: no free spare of sg13g2_dfrbpq_1 within 5 um of' $(ECO_REACH_BAD)/eco_metal.log
	test ! -e $(ECO_REACH_BAD)/5_3_eco.odb
	@echo "the ECO stage stops when a function has no free spare within reach"

# the ECO layout by unit, with the spares in use ringed
ECO_PICTURE = doc/images/cutbank_asw_eco_units.png
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/6_final.def
	$(MAKE) --no-print-directory picture-units UNITS_DEF=$(ECO_FLOW)/6_final.def UNITS_USED=$(ECO_FLOW)/reports/eco_spares_used.txt \
	  UNITS_PICTURE=$(ECO_PICTURE) UNITS_TABLE=$(ECO_FLOW)/reports/6_final_units.txt
