# trial folders
REVISION_DIR = $(BUILD_DIR)/eco_revision
REVISION_SRC = $(REVISION_DIR)/src
REVISION_FLOW = $(REVISION_DIR)/flow
REVISION_BASE = $(FLOW_DIR)
REVISION_CONFIG = signoff/cutbank_asw_rev18.toml
REVISION_CONFIG_144 = signoff/cutbank_asw_rev18_144.toml

# the rules of eco/ make the patched copies, their synthesis, the final stage and the GDS in this folder
REVISION_MAKE = $(MAKE) --no-print-directory ECO_NAME=revision ECO_DIR=$(REVISION_DIR) \
  ECO_PATCHES="eco_revision/rtl.patch eco_revision/tb.patch" ECO_CONFIG=$(REVISION_CONFIG)

# values before and after
# the base value is read from rtl/, whose layout the base must be, and the new one from the patched copy when
# the stage runs
revision_of = $(shell sed -n "s/.*VALUE = 8'h\([0-9a-fA-F]*\).*/0x\1/p" $(1))
REVISION_FROM = $(call revision_of,rtl/asw_revision.sv)
REVISION_VALUE = $(call revision_of,$(REVISION_SRC)/rtl/asw_revision.sv)

.PHONY: revision-src revision-synth revision-layout revision-bad revision-reach revision-reach-bad revision-signoff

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
	@{ sha256sum $(filter-out FORCE,$^); echo 'from=$(REVISION_FROM) clk=$(CLK_PERIOD_NS)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(REVISION_FLOW)/5_3_eco.odb: private ECO_FLOW = $(REVISION_FLOW)
$(REVISION_FLOW)/5_3_eco.odb: $(REVISION_FLOW)/sums/tie.sum
	$(call eco_stage,RESULTS_DIR=$(REVISION_FLOW) REPORTS_DIR=$(REVISION_FLOW)/reports \
	  ECO_START_DB=$(REVISION_BASE)/6_final.odb REVISION_BASE_VALUE=$(REVISION_FROM) REVISION_VALUE=$(REVISION_VALUE) \
	  $(PNR) flow/eco_revision.tcl,eco_5_3_revision)
endif

# the sub-make holds the stage's database as it is (-o), since its own rule for it is the spare-cell stage.
# Make walks the prerequisites of an intermediate file that -o holds, and every target is secondary here, so
# the database is declared not intermediate.
.NOTINTERMEDIATE: $(REVISION_FLOW)/5_3_eco.odb

# the same holds for the base, so that make -o $(REVISION_BASE)/6_final.odb can take a layout built elsewhere
# without remaking the stages behind it
.NOTINTERMEDIATE: $(REVISION_BASE)/6_final.odb

revision-layout: revision-synth $(REVISION_FLOW)/5_3_eco.odb
	$(REVISION_MAKE) -o $(REVISION_FLOW)/5_3_eco.odb $(REVISION_FLOW)/6_final.gds
	cat $(REVISION_FLOW)/reports/eco_revision.rpt

# a copy of the base layout without the free ties by the REVISION readers, as layouts before them were built
revision_stripped = GOOD_LAYOUT=$(REVISION_BASE)/6_final.odb BAD_LAYOUT=$(1)/6_final.odb \
  $(PNR) tests/cases/revision_spares_removed.tcl > $(1)/revision_spares_removed.log 2>&1 \
  || { cat $(1)/revision_spares_removed.log; exit 1; }

# On the copy without free ties, the value that turns the lowest low bit of the base high and every high bit
# low finds no high tie left (0x08 on 0x17). With a reach of 1 um the change to the new value finds no tie
# near enough. Given a base value of 0x00, which no release reads, the stage finds the layout at odds with it.
# The stage must stop with its message each time and write no database.
REVISION_BAD = $(REVISION_DIR)/bad
REVISION_BAD_STRIPPED = $(REVISION_DIR)/bad_stripped
REVISION_NO_HIGH = $(shell printf '0x%02x' $$(( ~$(REVISION_FROM) & ($(REVISION_FROM) + 1) )))
REVISION_BAD_RUN = RESULTS_DIR=$(REVISION_BAD) REPORTS_DIR=$(REVISION_BAD)/reports

revision-bad: revision-src $(REVISION_BASE)/6_final.odb flow/eco_revision.tcl tests/cases/revision_spares_removed.tcl
	rm -rf $(REVISION_BAD) $(REVISION_BAD_STRIPPED) && mkdir -p $(REVISION_BAD)/reports $(REVISION_BAD_STRIPPED)
	$(call revision_stripped,$(REVISION_BAD_STRIPPED))
	! $(REVISION_BAD_RUN) ECO_START_DB=$(REVISION_BAD_STRIPPED)/6_final.odb REVISION_BASE_VALUE=$(REVISION_FROM) \
	  REVISION_VALUE=$(REVISION_NO_HIGH) $(PNR) flow/eco_revision.tcl > $(REVISION_BAD)/eco_revision.log 2>&1
	grep '^error: ' $(REVISION_BAD)/eco_revision.log
	grep -q '^error: REVISION bit [0-7] turns to 1, and no tie of that value is left to take its loads' \
	  $(REVISION_BAD)/eco_revision.log
	! $(REVISION_BAD_RUN) ECO_START_DB=$(REVISION_BASE)/6_final.odb REVISION_BASE_VALUE=$(REVISION_FROM) \
	  REVISION_VALUE=$(REVISION_VALUE) TIE_REACH=1 $(PNR) flow/eco_revision.tcl \
	  > $(REVISION_BAD)/eco_revision_reach.log 2>&1
	grep '^error: ' $(REVISION_BAD)/eco_revision_reach.log
	grep -q '^error: REVISION bit [0-7] turns to [01], and its load .* lies [0-9.]* um from the nearest tie of that value, over 1 um' \
	  $(REVISION_BAD)/eco_revision_reach.log
	! $(REVISION_BAD_RUN) ECO_START_DB=$(REVISION_BASE)/6_final.odb REVISION_BASE_VALUE=0x00 \
	  REVISION_VALUE=$(REVISION_VALUE) $(PNR) flow/eco_revision.tcl > $(REVISION_BAD)/eco_revision_base.log 2>&1
	grep '^error: ' $(REVISION_BAD)/eco_revision_base.log
	grep -q "^error: the layout reads $(REVISION_FROM), not the unpatched RTL's 0x00" $(REVISION_BAD)/eco_revision_base.log
	test -z "$$(find $(REVISION_BAD) -name '*.odb')"
	@echo "the tie stage stops when no tie of the new value is left, when none lies near enough and when the layout is not the base"

# reach of the REVISION readers
# every reader needs a tie of either value with room within TIE_REACH um, and every change of the base value
# must find its ties within that reach by the tie stage's rule
REVISION_REACH = $(REVISION_DIR)/reach

revision-reach: $(REVISION_BASE)/6_final.odb scripts/revision_reach.tcl
	$(call measure,REVISION_LAYOUT=$<,$(REVISION_REACH)/revision_reach.txt,scripts/revision_reach.tcl)

# the base layout without its free ties, and a database that is missing
REVISION_REACH_BAD = $(REVISION_DIR)/reach_bad

revision-reach-bad: $(REVISION_BASE)/6_final.odb scripts/revision_reach.tcl tests/cases/revision_spares_removed.tcl
	rm -rf $(REVISION_REACH_BAD) && mkdir -p $(REVISION_REACH_BAD)
	$(call revision_stripped,$(REVISION_REACH_BAD))
	grep '^free REVISION ties removed: [1-9]' $(REVISION_REACH_BAD)/revision_spares_removed.log
	! REVISION_LAYOUT=$(REVISION_REACH_BAD)/6_final.odb timeout 900 $(PNR) scripts/revision_reach.tcl \
	  > $(REVISION_REACH_BAD)/revision_reach.txt 2>&1
	grep '^FAIL' $(REVISION_REACH_BAD)/revision_reach.txt
	grep -q '^FAIL REVISION bit [0-7] reader .* lies [0-9.]* um from the nearest tie of value [01] with room, over $(TIE_REACH) um$$' \
	  $(REVISION_REACH_BAD)/revision_reach.txt
	grep -q '^FAIL the change to 0x[0-9a-f]* stops: ' $(REVISION_REACH_BAD)/revision_reach.txt
	! REVISION_LAYOUT=$(REVISION_REACH_BAD)/missing.odb timeout 900 $(PNR) scripts/revision_reach.tcl \
	  > $(REVISION_REACH_BAD)/missing.txt 2>&1
	grep -q '^FAIL no database $(REVISION_REACH_BAD)/missing.odb' $(REVISION_REACH_BAD)/missing.txt
	@echo "the reach check refuses the layout without free ties and the missing database"

# full sign-off of the changed layout at each grade
# both grades run even when the first fails, so that one run gives both verdicts
REVISION_SIGNOFF = -j $(THREADS) -D flow=$(REVISION_FLOW) -D layout=$(REVISION_FLOW)/6_final $(SIGNOFF_ARGS)

revision-signoff: revision-layout
	status=0; \
	signoff run $(REVISION_CONFIG) $(REVISION_SIGNOFF) --out $(BUILD_DIR)/signoff/revision_full || status=1; \
	signoff run $(REVISION_CONFIG_144) $(REVISION_SIGNOFF) --out $(BUILD_DIR)/signoff/revision_full_144 || status=1; \
	exit $$status
