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
