# release 1.3: a second metal-only change, on release 1.2's layout
# the rules of eco/ run again in a sub-make with this release's folder, patches, configuration and start.
# Release 1.2 is built first, since its final database, netlist and list of spares in use are the start.
ECO13_DIR = $(BUILD_DIR)/eco_1_3
ECO13_SRC = $(ECO13_DIR)/src
ECO13_FLOW = $(ECO13_DIR)/flow
ECO13_PATCHES = $(ECO_PATCHES) eco_1_3/rtl.patch eco_1_3/tb_model.patch eco_1_3/tb.patch
ECO13_VERILOG_FILES = $(addprefix $(ECO13_SRC)/,$(VERILOG_FILES))
ECO13_BENCH_FILES = $(ECO13_SRC)/tb/asw_tb_model.sv $(ECO13_SRC)/tb/cutbank_asw_tb.sv

# the read arcs may move beyond table noise, as in release 1.2. Every other move is traced to the patch's nets
# port by port (eco13-trace-views), and the budgets of release 1.0 bound them all (compare-release-views).
ECO13_MAY_MOVE = s_axi_araddr* inputs,s_axi_rdata* outputs
ECO13_HANDOFF_CHECKS = $(filter-out compare-release-noise,$(ECO_HANDOFF_CHECKS))

ECO13 = $(MAKE) --no-print-directory ECO_NAME=eco_1_3 ECO_DIR=$(ECO13_DIR) ECO_PATCHES="$(ECO13_PATCHES)" \
  ECO_CONFIG=signoff/cutbank_asw_eco13.toml ECO_BASE=$(ECO_FLOW) ECO_RELEASED=views \
  ECO_BENCH_OUT=$(BUILD_DIR)/signoff/eco13_bench ECO_SIGNOFF_OUT=$(BUILD_DIR)/signoff/eco13_full \
  ECO_POWER_SPARES=$(ECO13_FLOW)/reports/eco_spares_in_use.txt ECO_PICTURE=doc/images/cutbank_asw_eco13_units.png \
  ECO_HANDOFF_CHECKS="$(ECO13_HANDOFF_CHECKS)" ECO_PATCH_OPTIONS="--split-registers --fanout-limit $(CTS_CLUSTER_SIZE)" ECO_NET_PREFIX=eco13_ NOISE_BASE=views/release_1.2 NOISE_MAY_MOVE='$(ECO13_MAY_MOVE)'

.PHONY: eco13-src eco13-bench eco13-synth eco13-patch eco13-layout eco13-reach-bad eco13-picture eco13-handoff \
  eco13-release-views eco13-check-handoff eco13-signoff eco13-own-checks eco13-noise-report eco13-trace-views eco13-trace-views-bad

eco13-src eco13-bench eco13-synth:
	$(ECO13) $(subst eco13-,eco-,$@)

# each needs release 1.2's layout
eco13-patch eco13-layout eco13-reach-bad eco13-picture eco13-handoff eco13-release-views eco13-check-handoff \
  eco13-signoff eco13-own-checks: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/reports/eco_spares_in_use.txt
	$(ECO13) $(subst eco13-,eco-,$@)

# the views of releases 1.1 and 1.2 as make rebuilds them, held to the committed ones by sign-off's own check
.PHONY: check-rebuilt-releases
check-rebuilt-releases: $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS)) eco-handoff
	signoff run signoff/cutbank_asw.toml --only rebuilt --out $(BUILD_DIR)/signoff/rebuilt_1_1
	signoff run signoff/cutbank_asw_eco.toml --only rebuilt --out $(BUILD_DIR)/signoff/rebuilt_1_2

# moves beyond table noise against release 1.2, reported for the trace; the trace is the check
eco13-noise-report: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/reports/eco_spares_in_use.txt
	$(ECO13) eco-noise-report

# each port's worst paths in releases 1.2 and 1.3 at each corner, and every move traced to the patch's nets
ECO13_TRACE = $(ECO13_DIR)/checks/view_trace
TRACE_CORNERS = slow typ fast

# release folder, corner, report
define view_paths
	CORNERS=$(2) TRACE_DB=$(1)/6_final.odb TRACE_SDC=$(1)/views/$(DESIGN_NAME)_views.sdc \
	  TRACE_SPEF=$(1)/6_final$$(test $(2) = typ || echo _$(2)).spef TRACE_OUT=$(3) $(PNR) scripts/view_paths.tcl > $(3).log 2>&1 \
	  || { tail -5 $(3).log; exit 1; }
endef

# old paths, new paths, corner, report
define trace_moves
	python3 scripts/trace_view_moves.py --old-paths $(1) --new-paths $(2) --old-def $(ECO_FLOW)/6_final.def \
	  --new-def $(ECO13_FLOW)/6_final.def --corner $(3) > $(4); status=$$?; grep -v '^TRACED' $(4); test $$status -eq 0
endef

eco13-trace-views: eco-handoff eco13-handoff
	@mkdir -p $(ECO13_TRACE)
	for corner in $(TRACE_CORNERS); do \
	  ($(call view_paths,$(ECO_FLOW),$${corner},$(ECO13_TRACE)/paths_1_2_$${corner}.txt)) & \
	  ($(call view_paths,$(ECO13_FLOW),$${corner},$(ECO13_TRACE)/paths_1_3_$${corner}.txt)) & \
	  wait; \
	done
	failed=0; for corner in $(TRACE_CORNERS); do \
	  ($(call trace_moves,$(ECO13_TRACE)/paths_1_2_$${corner}.txt,$(ECO13_TRACE)/paths_1_3_$${corner}.txt,$${corner},$(ECO13_TRACE)/trace_$${corner}.txt)) \
	  || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# a copy of the release 1.2 paths whose s_axi_wvalid setup slack alone is 10 ps less must be refused as untraced
eco13-trace-views-bad: eco13-trace-views
	@mkdir -p $(ECO13_TRACE)/bad
	awk '/^PATH / { inside = ($$0 == "PATH s_axi_wvalid from max") } \
	  inside && /slack \(/ { $$1 = sprintf("%.4f", $$1 - 0.01); changed++ } { print } END { exit changed != 1 }' \
	  $(ECO13_TRACE)/paths_1_2_slow.txt > $(ECO13_TRACE)/bad/paths_slow.txt
	! ($(call trace_moves,$(ECO13_TRACE)/paths_1_2_slow.txt,$(ECO13_TRACE)/bad/paths_slow.txt,slow,$(ECO13_TRACE)/bad/trace_slow.txt))
	grep -q '^FAIL slow s_axi_wvalid setup slack -10.0 ps: untraced' $(ECO13_TRACE)/bad/trace_slow.txt
	test $$(grep -c '^FAIL ' $(ECO13_TRACE)/bad/trace_slow.txt) -eq 1
	@echo "the trace refuses a slack move that no stage of the path accounts for"

# the patched copies come from the sub-make
$(ECO13_VERILOG_FILES) $(ECO13_BENCH_FILES): eco13-src
