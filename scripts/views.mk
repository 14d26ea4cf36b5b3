.PHONY: compare-views compare-views-bad

# timing views against the final layout
# the flat figures come from the router's session with one corner's libraries and parasitics, and each view
# is then timed as the one cell of a small top in OpenSTA. As the view's writer does, the flat session times the
# setup of each input with the other inputs at their max transition, and every other arc with all inputs at 0.
# Both sessions time the inputs of a gate that carry one signal one by one, as a top's timer does.
COMPARE_DIR ?= $(CHECKS_DIR)/compare_views
COMPARE_CORNERS = slow fast
COMPARE_SDC = $(VIEWS)/$(DESIGN_NAME)_views.sdc
COMPARE_TOP = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/compare_views.tcl

$(COMPARE_DIR)/flat_%.txt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_%.spef $(COMPARE_SDC) scripts/compare_views.tcl \
  flow/setup.tcl $(VIEW_TIMING_HOOK)
	@mkdir -p $(@D)
	CORNERS=$* COMPARE_SESSION=flat COMPARE_CORNER=$* COMPARE_SDC=$(COMPARE_SDC) COMPARE_SPEF=$(FLOW_DIR)/6_final_$*.spef \
	  COMPARE_DIR=$(COMPARE_DIR) COMPARE_FLAT=$@ timeout 1800 $(PNR) scripts/compare_views.tcl > $(COMPARE_DIR)/flat_$*.log 2>&1 \
	  || { grep '^FAIL' $(COMPARE_DIR)/flat_$*.log; tail -3 $(COMPARE_DIR)/flat_$*.log; exit 1; }
	tail -1 $(COMPARE_DIR)/flat_$*.log

# corner, view, flat figures, folder
define compare_top
	COMPARE_SESSION=top COMPARE_CORNER=$(1) COMPARE_VIEW=$(2) COMPARE_FLAT=$(3) COMPARE_SDC=$(COMPARE_SDC) COMPARE_DIR=$(4) \
	  timeout 600 $(COMPARE_TOP) > $(4)/top_$(1).log 2>&1; status=$$?; \
	  grep -E '^(view|group|clock|setup|hold|explained|FIGURE|PASS|FAIL)' $(4)/top_$(1).log; \
	  test $$status -eq 0 && grep -q '^PASS' $(4)/top_$(1).log
endef

compare-views: $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_DIR)/flat_$(corner).txt $(HANDOFF)/$(DESIGN_NAME)_$(corner).lib)
	failed=0; for corner in $(COMPARE_CORNERS); do \
	  ($(call compare_top,$${corner},$(HANDOFF)/$(DESIGN_NAME)_$${corner}.lib,$(COMPARE_DIR)/flat_$${corner}.txt,$(COMPARE_DIR))) \
	  || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# the slow view against the fast layout must fail on its delays, and a view whose pix_in_ready has lost its
# arcs must fail on the missing arc
COMPARE_BAD = $(COMPARE_DIR)/bad

compare-views-bad: $(COMPARE_DIR)/flat_fast.txt $(HANDOFF)/$(DESIGN_NAME)_slow.lib $(HANDOFF)/$(DESIGN_NAME)_fast.lib \
  tests/cases/compare_views_no_arc.sed
	@mkdir -p $(COMPARE_BAD)/corner $(COMPARE_BAD)/arc
	! ($(call compare_top,fast,$(HANDOFF)/$(DESIGN_NAME)_slow.lib,$<,$(COMPARE_BAD)/corner))
	grep -q '^FAIL clock to disp_out_\*, late differs by' $(COMPARE_BAD)/corner/top_fast.log
	grep -q '^FAIL setup of s_axi_\* inputs differs by' $(COMPARE_BAD)/corner/top_fast.log
	sed -f tests/cases/compare_views_no_arc.sed $(HANDOFF)/$(DESIGN_NAME)_fast.lib > $(COMPARE_BAD)/arc/$(DESIGN_NAME)_fast.lib
	! cmp -s $(HANDOFF)/$(DESIGN_NAME)_fast.lib $(COMPARE_BAD)/arc/$(DESIGN_NAME)_fast.lib
	! ($(call compare_top,fast,$(COMPARE_BAD)/arc/$(DESIGN_NAME)_fast.lib,$<,$(COMPARE_BAD)/arc))
	grep -q '^FAIL clock to pix_in_ready, late: pix_in_ready rise has no arc' $(COMPARE_BAD)/arc/top_fast.log
	test $$(grep '^FAIL ' $(COMPARE_BAD)/arc/top_fast.log | grep -cv 'pix_in_ready\|top session') -eq 0
	@echo "the comparison refuses the view of the wrong corner and the view without the pix_in_ready arcs"

# release 1.0 views against the hand-off folder
# a respin keeps the outline, the pins and the port budgets of release 1.0, which the SoC has placed
RELEASE_1_0 = views/release_1.0
RELEASE_CHECKS = $(CHECKS_DIR)/release
RELEASE_CORNERS = slow fast
CHECK_RELEASE_PINS = python3 scripts/check_release_pins.py --released $(RELEASE_1_0)/$(DESIGN_NAME).lef

.PHONY: check-release-pins check-release-pins-bad compare-release-views compare-release-views-bad

check-release-pins: $(HANDOFF)/$(DESIGN_NAME).lef $(RELEASE_1_0)/$(DESIGN_NAME).lef
	@mkdir -p $(RELEASE_CHECKS)
	$(CHECK_RELEASE_PINS) --lef $< > $(RELEASE_CHECKS)/pins.txt || { grep '^FAIL' $(RELEASE_CHECKS)/pins.txt; exit 1; }
	grep -v '^PASS pin ' $(RELEASE_CHECKS)/pins.txt

# a copy with disp_out_ready moved along the east edge must be refused for that pin alone
check-release-pins-bad: $(HANDOFF)/$(DESIGN_NAME).lef $(RELEASE_1_0)/$(DESIGN_NAME).lef tests/cases/release_pins_bad.sed
	@mkdir -p $(RELEASE_CHECKS)/pins_bad
	sed -f tests/cases/release_pins_bad.sed $< > $(RELEASE_CHECKS)/pins_bad/$(DESIGN_NAME).lef
	! cmp -s $< $(RELEASE_CHECKS)/pins_bad/$(DESIGN_NAME).lef
	! $(CHECK_RELEASE_PINS) --lef $(RELEASE_CHECKS)/pins_bad/$(DESIGN_NAME).lef > $(RELEASE_CHECKS)/pins_bad/pins.txt
	grep '^FAIL ' $(RELEASE_CHECKS)/pins_bad/pins.txt
	grep -q '^FAIL pin disp_out_ready: shapes not in the release: Metal3 RECT 1670.16 700.28 1670.88 700.48;' \
	  $(RELEASE_CHECKS)/pins_bad/pins.txt
	test $$(grep -c '^FAIL ' $(RELEASE_CHECKS)/pins_bad/pins.txt) -eq 1
	@echo "the release pin check refuses the moved disp_out_ready"

# corner, new view, report
define compare_release
	python3 scripts/compare_release_views.py --design $(DESIGN_NAME) --corner $(1) --lib $(2) \
	  --released $(RELEASE_1_0)/$(DESIGN_NAME)_$(1).lib > $(3); status=$$?; grep -v '^PASS' $(3); test $$status -eq 0
endef

compare-release-views: $(foreach corner,$(RELEASE_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib \
  $(RELEASE_1_0)/$(DESIGN_NAME)_$(corner).lib)
	@mkdir -p $(RELEASE_CHECKS)
	failed=0; for corner in $(RELEASE_CORNERS); do \
	  ($(call compare_release,$${corner},$(HANDOFF)/$(DESIGN_NAME)_$${corner}.lib,$(RELEASE_CHECKS)/views_$${corner}.txt)) \
	  || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# a fast view whose pix_in_ready has lost its arcs must fail on those arcs alone
compare-release-views-bad: $(HANDOFF)/$(DESIGN_NAME)_fast.lib $(RELEASE_1_0)/$(DESIGN_NAME)_fast.lib \
  tests/cases/compare_views_no_arc.sed
	@mkdir -p $(RELEASE_CHECKS)/views_bad
	sed -f tests/cases/compare_views_no_arc.sed $< > $(RELEASE_CHECKS)/views_bad/$(DESIGN_NAME)_fast.lib
	! cmp -s $< $(RELEASE_CHECKS)/views_bad/$(DESIGN_NAME)_fast.lib
	! ($(call compare_release,fast,$(RELEASE_CHECKS)/views_bad/$(DESIGN_NAME)_fast.lib,$(RELEASE_CHECKS)/views_bad/views_fast.txt))
	grep -q '^FAIL fast pix_in_ready: arc clk rising_edge late (.*) is only in the released view' \
	  $(RELEASE_CHECKS)/views_bad/views_fast.txt
	test $$(grep '^FAIL ' $(RELEASE_CHECKS)/views_bad/views_fast.txt | grep -cv 'pix_in_ready') -eq 0
	@echo "the release view comparison refuses the view without the pix_in_ready arcs"

# release 1.1 views against the hand-off folder
# release 1.2 changes release 1.1 in metal only, so every arc stays within table noise of release 1.1, except
# those of the read address and read data of the AXI4-Lite port, between which the new status bit is decoded.
# The port budgets of release 1.0 still bound these (compare-release-views).
RELEASE_1_1 = views/release_1.1
NOISE_BASE ?= views/release_1.3
NOISE_CHECKS = $(CHECKS_DIR)/release_noise
NOISE_CORNERS = slow typ fast
NOISE_MAY_MOVE = s_axi_araddr* inputs,s_axi_rdata* outputs

.PHONY: compare-release-noise compare-release-noise-bad

# corner, new view, report
define compare_noise
	python3 scripts/compare_release_views.py --design $(DESIGN_NAME) --corner $(1) --lib $(2) \
	  --released $(NOISE_BASE)/$(DESIGN_NAME)_$(1).lib --released-noise --may-move '$(NOISE_MAY_MOVE)' > $(3); \
	  status=$$?; grep -v '^PASS' $(3); test $$status -eq 0
endef

compare-release-noise: $(foreach corner,$(NOISE_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib \
  $(NOISE_BASE)/$(DESIGN_NAME)_$(corner).lib)
	@mkdir -p $(NOISE_CHECKS)
	failed=0; for corner in $(NOISE_CORNERS); do \
	  ($(call compare_noise,$${corner},$(HANDOFF)/$(DESIGN_NAME)_$${corner}.lib,$(NOISE_CHECKS)/views_$${corner}.txt)) \
	  || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# every table of one arc of a pin made later by a time in ns: pin, timing type, time
shift_arc = awk -v pin='$(1)' -v type='$(2)' -v shift='$(3)' \
  'index($$0, "pin(\"") { inside = index($$0, "pin(\"" pin "\")") > 0 } \
  /timing\(\)/ { arc = 0 } \
  /timing_type :/ { arc = inside && index($$0, "timing_type : " type ";") > 0 } \
  arc && /^ *(values\()?"[-0-9.,]+"/ { split($$0, part, "\""); count = split(part[2], value, ","); row = ""; \
    for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", value[i] + shift); \
    $$0 = part[1] "\"" row "\"" part[3]; shifted++ } \
  { print } END { exit shifted == 0 }'

# the released slow view with its s_axi_wvalid setup 5 ps later must fail on that arc alone, while the same
# shift of the s_axi_araddr[4] setup is a read arc and is only reported. The copy is made from the released
# view, so that the case does not depend on how far the build's own view lies from it. Release 1.3 compares
# with release 1.2 (NOISE_BASE), whose read arcs may move too.
NOISE_BAD = $(NOISE_CHECKS)/bad

compare-release-noise-bad: $(NOISE_BASE)/$(DESIGN_NAME)_slow.lib
	@mkdir -p $(NOISE_BAD)
	$(call shift_arc,s_axi_wvalid,setup_rising,0.005) $< | $(call shift_arc,s_axi_araddr[4],setup_rising,0.005) \
	  > $(NOISE_BAD)/$(DESIGN_NAME)_slow.lib
	! cmp -s $< $(NOISE_BAD)/$(DESIGN_NAME)_slow.lib
	! ($(call compare_noise,slow,$(NOISE_BAD)/$(DESIGN_NAME)_slow.lib,$(NOISE_BAD)/views_slow.txt))
	grep -q '^FAIL slow s_axi write inputs, setup: [0-9]* of [0-9]* points beyond 0.5 ps on 1 arc (s_axi_wvalid aclk setup_rising)' \
	  $(NOISE_BAD)/views_slow.txt
	test $$(grep -c '^FAIL ' $(NOISE_BAD)/views_slow.txt) -eq 1
	@echo "the comparison with the released views refuses the later s_axi_wvalid setup and reports the s_axi_araddr[4] one"

# clock arrivals, interface slacks and hold between the clocks for the integration notes
# each corner and speed grade in a session of its own, on the hand-off netlist, parasitics and the grade's
# functional constraints
INTEGRATION_DIR = $(CHECKS_DIR)/integration_timing
INTEGRATION_TIMING = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/integration_timing.tcl
INTEGRATION_CORNERS = slow typ fast
handoff_spef_slow = $(DESIGN_NAME)_slow.spef
handoff_spef_typ = $(DESIGN_NAME).spef
handoff_spef_fast = $(DESIGN_NAME)_fast.spef
grade_sdc = $(HANDOFF)/$(DESIGN_NAME).func_$(1).sdc

# mean register arrivals of release 1.6 at each corner (run r49), and how far a later release may move from them
CLOCK_MEAN_BASE = slow {clk 1.666 aclk 1.681} typ {clk 1.042 aclk 1.056} fast {clk 0.686 aclk 0.715}
CLOCK_MEAN_RISE = 0.10

# the skew target, read over every register and SRAM clock pin of both clocks
CLOCK_SPAN_LIMIT = $(CLOCK_SKEW_LIMIT)

# every clock pin at the typical corner, the clock gates' included
CLOCK_PIN_SLEW_LIMIT = 0.150

# grade, corner, constraints, log, hand-off folder
define integration_timing
	CLOCK_MEAN_BASE='$(CLOCK_MEAN_BASE)' CLOCK_MEAN_RISE=$(CLOCK_MEAN_RISE) CLOCK_MEAN_MATCH=$(CLOCK_MEAN_MATCH) \
	CLOCK_SPAN_LIMIT=$(CLOCK_SPAN_LIMIT) CLOCK_PIN_SLEW_LIMIT=$(CLOCK_PIN_SLEW_LIMIT) CHECK_GRADE=$(1) CHECK_CORNER=$(2) \
	CHECK_SDC=$(3) CHECK_NETLIST=$(or $(5),$(HANDOFF))/$(DESIGN_NAME).v CHECK_SPEF=$(or $(5),$(HANDOFF))/$(handoff_spef_$(2)) \
	  timeout 900 $(INTEGRATION_TIMING) > $(4) 2>&1; status=$$?; \
	  grep -E '^(corner|clock|sram|FIGURE|PASS|FAIL)' $(4); test $$status -eq 0 && grep -q '^PASS' $(4)
endef

.PHONY: integration-timing integration-timing-bad clock-span-bad clock-pin-slew-bad
integration-timing: $(foreach grade,$(HANDOFF_GRADES),$(call grade_sdc,$(grade))) $(HANDOFF)/$(DESIGN_NAME).v \
  $(foreach corner,$(INTEGRATION_CORNERS),$(HANDOFF)/$(handoff_spef_$(corner))) scripts/integration_timing.tcl
	@mkdir -p $(INTEGRATION_DIR)
	failed=0; \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(INTEGRATION_CORNERS),\
	  ($(call integration_timing,$(grade),$(corner),$(call grade_sdc,$(grade)),$(INTEGRATION_DIR)/$(grade)_$(corner).log)) \
	  || failed=$$((failed + 1));)) \
	test $$failed -eq 0

# an SoC that drives aclk 0.2 ns after clk eats into the hold of the paths from clk to aclk, which must then
# fall under the tolerance
integration-timing-bad: $(HANDOFF)/$(DESIGN_NAME).func_144.sdc $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME)_fast.spef \
  scripts/integration_timing.tcl
	@mkdir -p $(INTEGRATION_DIR)/bad
	{ cat $<; echo 'set_clock_latency -source 0.2 [get_clocks aclk]'; } > $(INTEGRATION_DIR)/bad/$(DESIGN_NAME).func_144.sdc
	! ($(call integration_timing,144,fast,$(INTEGRATION_DIR)/bad/$(DESIGN_NAME).func_144.sdc,$(INTEGRATION_DIR)/bad/fast.log))
	grep -q '^FAIL hold from clk to aclk .* under the clock pin tolerance of 0.18 ns' $(INTEGRATION_DIR)/bad/fast.log
	grep -q '^FAIL the clk and aclk mean arrivals lie .* apart, over 0.05 ns' $(INTEGRATION_DIR)/bad/fast.log
	grep -q '^FAIL the aclk mean arrival is .* later than the previous release' $(INTEGRATION_DIR)/bad/fast.log
	@echo "the timing figures refuse the late aclk"

# the leaf buffer of one reset synchronizer flop, derated to eight times its delay, must take the span over the
# bar at the slow corner. A latency set on the flop's clock pin would not do, because OpenSTA leaves the
# propagated arrival of a register clock pin as it is.
SPAN_BAD = $(INTEGRATION_DIR)/span_bad

clock-span-bad: $(HANDOFF)/$(DESIGN_NAME).func_144.sdc $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME)_slow.spef \
  scripts/integration_timing.tcl tests/cases/clock_span_late_leaf.sdc
	@mkdir -p $(SPAN_BAD)
	cat $< tests/cases/clock_span_late_leaf.sdc > $(SPAN_BAD)/$(DESIGN_NAME).func_144.sdc
	! ($(call integration_timing,144,slow,$(SPAN_BAD)/$(DESIGN_NAME).func_144.sdc,$(SPAN_BAD)/slow.log))
	grep -q '^FAIL clock span [0-9.]* ns from .* over $(CLOCK_SPAN_LIMIT)' $(SPAN_BAD)/slow.log
	@echo "the timing figures refuse the late leaf"

# release 1.5's layout drives the clock gate u_weight_vref.u_cg_index.u_cg at 160 ps at the typical corner,
# and must fail on that pin alone. CLOCK_SLEW_BAD_HANDOFF is the hand-off folder of a build of release 1.5's
# commit, with its constraints at 120 MHz; without it the rule fails.
CLOCK_SLEW_BAD_HANDOFF ?=
CLOCK_SLEW_BAD_SDC ?= $(CLOCK_SLEW_BAD_HANDOFF)/$(DESIGN_NAME).func.sdc
SLEW_BAD = $(INTEGRATION_DIR)/slew_bad

clock-pin-slew-bad: $(CLOCK_SLEW_BAD_SDC) $(CLOCK_SLEW_BAD_HANDOFF)/$(DESIGN_NAME).v \
  $(CLOCK_SLEW_BAD_HANDOFF)/$(DESIGN_NAME).spef scripts/integration_timing.tcl
	@test -n "$(CLOCK_SLEW_BAD_HANDOFF)" || { echo "FAIL no CLOCK_SLEW_BAD_HANDOFF given"; exit 1; }
	@mkdir -p $(SLEW_BAD)
	! ($(call integration_timing,120,typ,$(CLOCK_SLEW_BAD_SDC),$(SLEW_BAD)/typ.log,$(CLOCK_SLEW_BAD_HANDOFF)))
	grep -q '^FAIL clock pin slew 0.1[0-9]* ns at u_weight_vref.u_cg_index.u_cg/CLK, over $(CLOCK_PIN_SLEW_LIMIT) ns' \
	  $(SLEW_BAD)/typ.log
	test $$(grep '^FAIL ' $(SLEW_BAD)/typ.log | grep -cv 'u_weight_vref.u_cg_index.u_cg/CLK\|problems at') -eq 0
	@echo "the timing figures refuse the slow clock edge at u_weight_vref.u_cg_index.u_cg"
