# trial folders
REVISION_DIR = $(BUILD_DIR)/eco_revision
REVISION_SRC = $(REVISION_DIR)/src
REVISION_FLOW = $(REVISION_DIR)/flow
REVISION_BASE = $(FLOW_DIR)
REVISION_CONFIG = signoff/cutbank_asw_rev16.toml

# the rules of eco/ make the patched copies, their synthesis, the final stage and the GDS in this folder
REVISION_MAKE = $(MAKE) --no-print-directory ECO_NAME=revision ECO_DIR=$(REVISION_DIR) \
  ECO_PATCHES="eco_revision/rtl.patch eco_revision/tb.patch" ECO_CONFIG=$(REVISION_CONFIG)

# the new value, read from the patched copy when the stage runs
REVISION_VALUE = $(shell sed -n "s/.*VALUE = 8'h\([0-9a-fA-F]*\).*/0x\1/p" $(REVISION_SRC)/rtl/asw_revision.sv)

.PHONY: revision-src revision-synth revision-layout revision-bad revision-signoff

revision-src revision-synth:
	$(REVISION_MAKE) $(subst revision-,eco-,$@)

# the tie stage
# the sub-makes take this folder as ECO_FLOW, where eco/layout.mk has a rule of its own for the stage's
# database, so the stage's rules stand only in the calling make
ifneq ($(ECO_NAME),revision)
$(REVISION_SRC)/rtl/asw_revision.sv: revision-src

$(REVISION_FLOW)/sums/tie.sum: $(REVISION_BASE)/6_final.odb $(REVISION_SRC)/rtl/asw_revision.sv flow/eco_revision.tcl \
  $(SETUP) $(TECH_LEF) $(RCX_RULES) eco_revision/revision.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(REVISION_FLOW)/5_3_eco.odb: private ECO_FLOW = $(REVISION_FLOW)
$(REVISION_FLOW)/5_3_eco.odb: $(REVISION_FLOW)/sums/tie.sum
	$(call eco_stage,RESULTS_DIR=$(REVISION_FLOW) REPORTS_DIR=$(REVISION_FLOW)/reports \
	  ECO_START_DB=$(REVISION_BASE)/6_final.odb REVISION_VALUE=$(REVISION_VALUE) $(PNR) flow/eco_revision.tcl,eco_5_3_revision)
endif

# the sub-make holds the stage's database as it is (-o), since its own rule for it is the spare-cell stage.
# Make walks the prerequisites of an intermediate file that -o holds, and every target is secondary here, so
# the database is declared not intermediate.
.NOTINTERMEDIATE: $(REVISION_FLOW)/5_3_eco.odb

revision-layout: revision-synth $(REVISION_FLOW)/5_3_eco.odb
	$(REVISION_MAKE) -o $(REVISION_FLOW)/5_3_eco.odb $(REVISION_FLOW)/6_final.gds
	cat $(REVISION_FLOW)/reports/eco_revision.rpt

# 0x02 turns bit 1 to 1 and bits 0, 2 and 4, the only high ties, to 0, so bit 1 finds no high tie left. With
# a reach of 1 um the change to 0x16 finds no tie near enough. The stage must stop with its message each time
# and write no database.
REVISION_BAD = $(REVISION_DIR)/bad

revision-bad: $(REVISION_BASE)/6_final.odb flow/eco_revision.tcl
	rm -rf $(REVISION_BAD) && mkdir -p $(REVISION_BAD)/reports
	! RESULTS_DIR=$(REVISION_BAD) REPORTS_DIR=$(REVISION_BAD)/reports ECO_START_DB=$(REVISION_BASE)/6_final.odb \
	  REVISION_VALUE=0x02 $(PNR) flow/eco_revision.tcl > $(REVISION_BAD)/eco_revision.log 2>&1
	grep '^error: ' $(REVISION_BAD)/eco_revision.log
	grep -q '^error: REVISION bit 1 turns to 1, and no tie of that value is left to take its loads' \
	  $(REVISION_BAD)/eco_revision.log
	! RESULTS_DIR=$(REVISION_BAD) REPORTS_DIR=$(REVISION_BAD)/reports ECO_START_DB=$(REVISION_BASE)/6_final.odb \
	  REVISION_VALUE=0x16 TIE_REACH=1 $(PNR) flow/eco_revision.tcl > $(REVISION_BAD)/eco_revision_reach.log 2>&1
	grep '^error: ' $(REVISION_BAD)/eco_revision_reach.log
	grep -q '^error: REVISION bit [01] turns to [01], and its load .* lies [0-9.]* um from the nearest tie of that value, over 1 um' \
	  $(REVISION_BAD)/eco_revision_reach.log
	test -z "$$(find $(REVISION_BAD) -name '*.odb')"
	@echo "the tie stage stops when no tie of the new value is left, and when none lies near enough"

# full sign-off of the changed layout
revision-signoff: revision-layout
	signoff run $(REVISION_CONFIG) -j $(THREADS) -D flow=$(REVISION_FLOW) -D layout=$(REVISION_FLOW)/6_final \
	  --out $(BUILD_DIR)/signoff/revision_full $(SIGNOFF_ARGS)
