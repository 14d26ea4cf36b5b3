# metal-only change on the final layout
# a change lives in a folder of its own with patches of rtl/ and tb/, a design file that names the patched
# copies in the build folder, and a sign-off configuration with [frozen] from the final layout. Its make include
# sets ECO_PATCHES, ECO_CONFIG and ECO_RELEASED, and runs these rules in a sub-make where it needs its own
# folder. Releases 1.2 and 1.3 were built this way and are rebuilt from their own commits.
ECO_NAME = eco
ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES ?=
ECO_CONFIG ?=
ECO_VERILOG_FILES = $(addprefix $(ECO_SRC)/,$(VERILOG_FILES))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

$(SUMS)/$(ECO_NAME)_src.sum: $(VERILOG_FILES) $(BENCH_FILES) $(ECO_PATCHES)
$(ECO_SRC)/applied: $(SUMS)/$(ECO_NAME)_src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(VERILOG_FILES) $(ECO_SRC)/rtl/
	cp $(BENCH_FILES) $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch -s < $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > applied

$(ECO_VERILOG_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/applied

.PHONY: eco-src eco-bench
eco-src: $(ECO_SRC)/applied

# the patched bench on the patched RTL, with coverage and mutants
ECO_BENCH_OUT = $(BUILD_DIR)/signoff/eco_bench

eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(ECO_BENCH_OUT)

# synthesis of the patched RTL, which sign-off's equivalence check takes as the changed netlist
ECO_FLOW = $(ECO_DIR)/flow

$(SUMS)/$(ECO_NAME)_synth.sum: $(ECO_SRC)/applied tools/synth.tcl $(SDC_FILE) $(SDC_HELPER) flow/config.mk $(SLOW_LIB_FILES)
$(ECO_FLOW)/1_synth.v: $(SUMS)/$(ECO_NAME)_synth.sum
	@mkdir -p $(ECO_FLOW)/reports
	rm -rf $(ECO_FLOW)/synth_stages
	$(call eco_stage,VERILOG_FILES="$(ECO_VERILOG_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_FLOW)/synth_stages \
	  SYNTH_REPORT=$(ECO_FLOW)/reports/1_synth.rpt $(SYNTH),eco_1_synth)

.PHONY: eco-synth
eco-synth: $(ECO_FLOW)/1_synth.v

# hand-off and sign-off of the change
# the eco stage writes the final files of the change into ECO_FLOW from the final layout. The layout's own
# rules run on them in sub-makes, and where FLOW_DIR names the eco folder, the 1.1 stages would remake them
# from stages that this folder does not have. So each sub-make takes them as they are (-o).
ECO_HANDOFF = $(ECO_DIR)/handoff
ECO_CHECKS = $(ECO_DIR)/checks
ECO_RELEASED ?= views
ECO_SIGNOFF_OUT = $(BUILD_DIR)/signoff/eco_full
ECO_SPARES_USED = $(ECO_FLOW)/reports/eco_spares_used.txt
ECO_FINAL_FILES = $(addprefix $(ECO_FLOW)/6_final,.def .odb .v .sdc .spef _slow.spef _fast.spef .gds)
ECO_KEEP = --no-print-directory $(foreach file,$(ECO_FINAL_FILES),-o $(file))
ECO_HANDOFF_VARIABLES = FLOW_DIR=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS)

# every target is secondary (.SECONDARY), and make still walks the prerequisites of an intermediate file that
# -o holds, so the final files are declared not intermediate
.NOTINTERMEDIATE: $(ECO_FINAL_FILES)

.PHONY: eco-handoff eco-release-views eco-check-handoff eco-signoff eco-spare-power eco-spare-power-bad

eco-handoff: $(ECO_FINAL_FILES)
	$(MAKE) $(ECO_KEEP) $(ECO_HANDOFF_VARIABLES) handoff

# a released change puts its views into views/ and moves the earlier ones to a folder of their own
eco-release-views: eco-handoff
	mkdir -p $(ECO_RELEASED)
	cp $(addprefix $(ECO_HANDOFF)/,$(RELEASED_VIEWS)) $(ECO_RELEASED)/

# the hand-off checks of the final layout, with the timing views also held to those of the last release
ECO_HANDOFF_CHECKS = check-abstract check-abstract-bad check-antenna-bad check-handoff-sdc check-handoff-sdc-bad \
  compare-views compare-views-bad check-release-pins check-release-pins-bad compare-release-views \
  compare-release-views-bad compare-release-noise-bad compare-release-noise

eco-check-handoff: eco-handoff
	$(MAKE) $(ECO_KEEP) $(ECO_HANDOFF_VARIABLES) $(ECO_HANDOFF_CHECKS)

# the comparison with the released views within table noise, as a report that does not stop make
.PHONY: eco-noise-report
eco-noise-report: eco-handoff
	-$(MAKE) $(ECO_KEEP) $(ECO_HANDOFF_VARIABLES) compare-release-noise

# own checks on the eco's files
# the eco keeps the scan chains, so the chain report of the layout applies. The flops that it adds are spare
# flops, which are on no chain, so the scan check does not reach them. The gating and clock checks leave out
# spare flops whose clock pin is tied, and count again those that the eco put on a clock leaf. The floorplan
# of the utilization check is the layout's, which the eco keeps.
ECO_CHECK_FILES = CHECKS_DIR=$(ECO_CHECKS) CHECK_SCAN_NETLIST=$(ECO_FLOW)/6_final.v \
  CHECK_SCAN_REPORT=$(REPORTS_DIR)/3_2_scan_chains.rpt CHECK_XPROP_FILES="$(ECO_VERILOG_FILES)" \
  CHECK_GATING_NETLIST=$(ECO_FLOW)/6_final.v CHECK_UTILIZATION_DEF=$(ECO_FLOW)/6_final.def \
  CHECK_CLOCK_DEF=$(ECO_FLOW)/6_final.def CHECK_CLOCK_SPEF=$(ECO_FLOW)/6_final_slow.spef \
  CHECK_POWER_NETLIST=$(ECO_FLOW)/6_final.v CHECK_POWER_DEF=$(ECO_FLOW)/6_final.def \
  CHECK_POWER_SPEF=$(ECO_FLOW)/6_final.spef CHECK_ISOLATION_NETLIST=$(ECO_FLOW)/6_final.v BENCH_FILES="$(ECO_BENCH_FILES)"

eco-signoff: eco-handoff $(ECO_SRC)/applied $(ECO_FLOW)/1_synth.v $(ECO_SPARES_USED)
	signoff run $(ECO_CONFIG) -j $(THREADS) -D flow=$(ECO_FLOW) -D layout=$(ECO_FLOW)/6_final \
	  -D handoff=$(ECO_HANDOFF) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-own-checks

.PHONY: eco-own-checks
eco-own-checks: eco-handoff $(ECO_SRC)/applied $(ECO_SPARES_USED)
	$(MAKE) $(ECO_KEEP) $(ECO_CHECK_FILES) $(FINAL_CHECKS)
	$(MAKE) --no-print-directory eco-spare-power eco-spare-power-bad

# power of the spare cells in use
# the power check groups the cells by name, and the eco keeps the names of the spares that it uses, so these
# stay in the spare group. Their part of it is read from the check's instance report of each load. A later
# eco counts the spares of the earlier ones too.
ECO_POWER_SPARES = $(ECO_SPARES_USED)
ECO_POWER_DIR = $(ECO_CHECKS)/power/6_final
ECO_POWER_LOADS = $(POWER_LOADS) $(POWER_REPORTED_LOADS)

# list of spares in use, load, report
define spare_power
	awk -v list=$(1) -v load=$(2) ' \
	  FILENAME == list { if (NF) { used[$$1] = 1; count++; if ($$1 !~ /^spare_/) { print "FAIL " $$1 " is not a spare cell"; bad++ } } next } \
	  FILENAME ~ /instances.rpt$$/ { if ($$5 in used && !($$5 in found)) { found[$$5] = 1; power += $$4 } next } \
	  $$1 == "FIGURE" && $$2 == "power_" load "_spare_mw" { group = $$3 } \
	  END { for (name in used) if (!(name in found)) { print "FAIL " name " is not in the power report of test=" load; bad++ } \
	    if (count == 0) { print "FAIL " list " names no spare cell"; bad++ } \
	    if (group == "") { print "FAIL no spare group in the power check of test=" load; bad++ } \
	    printf "test=%s: %d spare cells in use draw %.3f mW, counted in the spare group of %s mW\n", load, count, 1000 * power, group; \
	    printf "FIGURE power_%s_spare_used_mw %.3f\n", load, 1000 * power; exit bad > 0 }' \
	  $(1) $(ECO_POWER_DIR)/$(2).instances.rpt $(ECO_POWER_DIR)/check_power.log >> $(3)
endef

eco-spare-power: $(ECO_POWER_SPARES)
	@mkdir -p $(ECO_POWER_DIR)
	rm -f $(ECO_POWER_DIR)/spares_used.txt
	failed=0; for load in $(ECO_POWER_LOADS); do \
	  $(call spare_power,$<,$${load},$(ECO_POWER_DIR)/spares_used.txt) || failed=$$((failed + 1)); \
	done; cat $(ECO_POWER_DIR)/spares_used.txt; test $$failed -eq 0

# a list with a cell that the layout does not have and one that is not a spare must fail on both
ECO_SPARES_BAD = $(ECO_CHECKS)/spare_power_bad

eco-spare-power-bad: $(ECO_POWER_SPARES)
	@mkdir -p $(ECO_SPARES_BAD)
	rm -f $(ECO_SPARES_BAD)/spares_used.txt
	{ cat $<; echo spare_9_9_nand2_0; echo u_ghost; } > $(ECO_SPARES_BAD)/eco_spares_used.txt
	! ($(call spare_power,$(ECO_SPARES_BAD)/eco_spares_used.txt,fullload,$(ECO_SPARES_BAD)/spares_used.txt))
	cat $(ECO_SPARES_BAD)/spares_used.txt
	grep -q '^FAIL spare_9_9_nand2_0 is not in the power report of test=fullload' $(ECO_SPARES_BAD)/spares_used.txt
	grep -q '^FAIL u_ghost is not a spare cell' $(ECO_SPARES_BAD)/spares_used.txt
	@echo "the spare power split refuses the cell without a layout and the cell that is not a spare"
