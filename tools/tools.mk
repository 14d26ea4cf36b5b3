THREADS ?= 8
export THREADS

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit

# router hooks, sourced by the layout scripts
export HOLD_REPAIR_HOOK = tools/hold_repair.tcl
export VIEW_TIMING_HOOK = tools/view_timing.tcl

# equivalence of the placed netlist against the rtl
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder of
# build/flow/equiv with its inputs one folder below.
EQUIV_DIR = $(FLOW_DIR)/equiv
EQUIV_REAL = $(realpath $(FLOW_DIR))/equiv
EQUIV_WALL_S ?= 3000

$(SUMS)/equiv.sum: $(FLOW_DIR)/3_place.v $(VERILOG_FILES) tools/equiv_job.yml
$(EQUIV_DIR)/pass: $(SUMS)/equiv.sum
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --threads $(THREADS) \
	  -o $(EQUIV_DIR)/in/ref.v $(VERILOG_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\bscan_out\s*,\s*//; s/\boutput(\s+\[7:0\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	  $(FLOW_DIR)/3_place.v > $(EQUIV_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIB_FILES)))|" \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' tools/equiv_job.yml > $(EQUIV_DIR)/job.yml
	cd $(EQUIV_REAL) && eqcheck --config job.yml > check.log 2>&1; status=$$?; \
	  tail -5 check.log; test $$status -eq 0
	touch $@

comma := ,
space := $(subst ,, )

.PHONY: eqcheck
eqcheck: equiv

# every tool that the flow and its checks call must be on the path
REQUIRED_TOOLS = signoff gatesyn laypnr eqcheck poppy verilator openroad

.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# the metal-only patch of release 1.2 is mapped onto the spare cells' functions by synthesis
ECO_MAP = gatesyn tools/eco_map.tcl
