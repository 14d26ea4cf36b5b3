# final layout coloured by unit, and where each unit lies against the floorplan
UNITS_DEF ?= $(FLOW_DIR)/6_final.def
UNITS_PICTURE ?= doc/images/cutbank_asw_units.png
UNITS_TABLE ?= $(REPORTS_DIR)/$(basename $(notdir $(UNITS_DEF)))_units.txt
# spare cells that a metal-only change wired, ringed in the picture
UNITS_USED ?=

.PHONY: picture-units
picture-units:
	mkdir -p $(dir $(UNITS_PICTURE)) $(dir $(UNITS_TABLE))
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/unit_image.py -rd def=$(UNITS_DEF) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd out=$(UNITS_PICTURE) -rd width=1200 -rd table=$(UNITS_TABLE) \
	  $(if $(UNITS_USED),-rd used=$(UNITS_USED))

# clock gates and clock tree buffers over the placement
CLOCK_TREE_DEF ?= $(FLOW_DIR)/6_final.def
CLOCK_TREE_PICTURE ?= doc/images/cutbank_asw_clock_tree.png
CLOCK_TREE_TITLE ?= development build

.PHONY: picture-clock-tree
picture-clock-tree:
	mkdir -p $(dir $(CLOCK_TREE_PICTURE))
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/clock_image.py -rd def=$(CLOCK_TREE_DEF) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd out=$(CLOCK_TREE_PICTURE) -rd width=1200 \
	  -rd title="$(CLOCK_TREE_TITLE)"
