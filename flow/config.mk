export DESIGN_NAME = cutbank_asw
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# kit views
# views come from the flow's platform where it has a copy, as in sign-off: its technology LEF has other via
# rules. The SRAMs' Liberty comes from the kit alone, because the platform's copy of the 512x64 view gives its
# outputs a max_capacitance of 6.4e-14 pF, where sign-off reads the kit's 0.064 pF.
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
sram_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(KIT_SRAM)/lef/$(1).lef)
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(call sram_lef,$(macro)))
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export CORNERS ?= slow fast
export SC_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SRAM_GDS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/gds/$(macro).gds)
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export SITE = CoreSite

# constraints
# the layout is built against the 144 MHz grade's clk period, and the 120 MHz grade signs off the same layout
# (specification, section Speed grades)
export CLK_PERIOD_NS = 6.944
export SDC_FILE = constraints/cutbank_asw.func.sdc
export SDC_HELPER = /opt/signoff/sdc.tcl
export SHIFT_SDC_FILE = constraints/cutbank_asw.shift.sdc

# synthesis
# registers map to sg13g2_dfrbpq_1 alone, so the scan swap has exactly one flop to replace
export DONT_USE_CELLS = sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# floorplan
# fixed outline of 1,670.88 x 1,115.10 um, derived in the specification's floorplan section
export DIE_AREA = 0 0 1670.88 1115.10
export CORE_AREA = 10.08 11.34 1660.80 1103.76
export MACRO_PLACE_HALO = 40 40
export MACRO_SPACING = 40
export CLOCK_CHANNEL_WIDTH = 60
export MACROS_NORTH = u_lb_ref*u_hi* u_lb_ref*u_lo*
export MACROS_NORTH_EAST = u_winner*
export MACROS_SOUTH = u_lb_tgt*u_hi* u_lb_tgt*u_lo*
export MACRO_ORIENT_NORTH = R0
export MACRO_ORIENT_SOUTH = MX
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PINS_WEST = pix_in_valid pix_in_sof pix_in_data* pix_in_ready
export PINS_EAST_UPPER = disp_out_valid disp_out_sof disp_out_eol disp_out_data* disp_out_ready
export PINS_SOUTH_CHANNEL = clk aclk rst_n aresetn
export PINS_SOUTH_EAST = s_axi_* scan_en scan_mode scan_in* scan_out*
# a respin places every pin where release 1.0's abstract has it
export PINS_FROM_ABSTRACT = views/release_1.0/cutbank_asw.lef
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# scan
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_ACLK = 1
export SCAN_ASYNC_INPUTS = rst_n aresetn

# power grid
export PDN_RAIL_LAYER = Metal1
export PDN_STRAP_V_LAYER = TopMetal1
export PDN_STRAP_V_WIDTH = 2.2
export PDN_STRAP_V_PITCH = 50.0
export PDN_MACRO_STRAP_LAYER = Metal5
export PDN_MACRO_STRAP_WIDTH = 2.2
export PDN_MACRO_STRAP_PITCH = 20.0

# placement
export PLACE_DENSITY = 0.62
# blockages x0 y0 x1 y1 in um: the channel between u_lb_ref.u_lo and u_winner, and the south-east corner
# above the 14 rows that keep the register file's AXI4-Lite front end at its pins
export PLACE_BLOCKAGES = 1111.52 870.98 1218.08 1103.76 1131.68 64.26 1660.80 242.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# spare cells
# the groups are placed after the clock tree, at the free row nearest each grid point within SPARE_SEARCH um.
# Each SPARE_GRIDS entry (x0 y0 x1 y1 in um, columns, rows) splits its box into equal shares with a grid point at
# the centre of each: the 14 rows of the AXI4-Lite front end along the south-east edge, then the band between
# the macro halos. The count is derived in the specification's floorplan section. Every input is tied low,
# the flop's clock and reset too, so that the flop holds 0 and joins no clock tree.
export SPARE_GRIDS = 1131.84 11.34 1660.80 64.26 3 1 10.08 242.68 1660.80 840.74 9 4
export SPARE_CELLS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
  sg13g2_and2_1 sg13g2_or2_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_dfrbpq_1
export SPARE_TIE_FANOUT = 8
export SPARE_SEARCH = 100

# placement repair
# constant pins are shared out among local tie cells of at most TIE_FANOUT loads, the library's fanout limit
export PORT_BUFFER = sg13g2_buf_1
export TIE_FANOUT = 8
# loads lie within TIE_SPAN um of their tie, width plus height of the group, below the TIE_REACH um that every
# constant load keeps to its tie, also after a metal-only change of REVISION
export TIE_SPAN = 90
export TIE_REACH = 100
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# clock tree
# The tree is built for power, since its buffers and the flops' clock pins draw over half of the standard
# cells' power at full load. Leaves are sg13g2_buf_4, which draws 2.7 uW of internal power at full load where
# the buf_8 that the builder picks for its own slew aim of 84 ps draws 3.7 uW at the same load. They drive at
# most eight sinks, the library's fanout limit, within 150 um: the flops of one clock gate span 73 by 87 um
# at the median, and a span of 80 um cut them into leaves of 4.4 sinks on average (run r40). The slew aim of
# 0.15 ns at the slow corner comes to about 0.10 ns at the typical one, where the clock-pin limit is 0.15 ns.
# Above the leaves the builder sizes buf_2 to buf_16 by load, so that the trunk's long wires get large cells
# and the gated subtrees small ones, and the root is a buf_8, where release 1.4 had a buf_1.
export CLOCK_GATE_CELLS = sg13g2_slgcp_1 sg13g2_lgcp_1
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_LEAF_BUFFER = sg13g2_buf_4
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_MAX_SLEW = 0.15
# the buf_4 leaves gain more skew in routing than the builder reserves for it: a bound of 0.2 ns left 0.347 ns
# over the flops of both clocks after routing (run r42), and 0.15 ns leaves 0.23 ns
export CTS_MAX_SKEW = 0.15
# a single-load tree buffer ahead of the gates within this reach, counting the wires on both of its sides, is
# taken out unless the tree's balance needs it
export CTS_CHAIN_REACH = 200
# nets above the leaves form the trunk on Metal4 and Metal5 under a rule of double width and spacing
export CTS_TRUNK_LAYERS = Metal4-Metal5
export CTS_TRUNK_LAYER_NAMES = Metal4 Metal5
export CTS_TRUNK_WIDTH = 2
export CTS_TRUNK_SPACING = 2

# SRAM read path at 144 MHz (specification, section Speed grades)
# At the slow corner the read path meets setup at 6.944 ns when the early arrival at the capture registers, less
# the late arrival at the SRAM clock pin, with the common path's credit, reaches 0.41 ns. The capture registers are
# therefore clocked SRAM_CAPTURE_MARGIN ns before the latest other register (at it), by CAPTURE_DELAY_CELL buffers below
# their clock gate, and each SRAM clock pin is moved from its leaf to a tap that leads the mean of its capture
# registers by about SRAM_CLOCK_LEAD ns. The ECO stage then resizes the taps and those buffers on sign-off's
# parasitics for the most read slack while the span over every register and SRAM clock pin stays within
# SRAM_CLOCK_SPAN ns, under the 0.6 ns skew target.
export SRAM_CAPTURE_MARGIN = 0.0
# the 512x64 macros' clock-to-output sets the lead; the 512x16 and two-port macros keep 0.15 ns of read slack
# without late capture registers
export SRAM_LATE_CAPTURE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
export CAPTURE_DELAY_CELL = sg13g2_buf_2
export SRAM_CLOCK_LEAD = 0.545
export SRAM_CLOCK_OTHER_LATER = 0.04
export SRAM_CLOCK_SPAN = 0.58
export SRAM_TRIM_SIZES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SRAM_CLOCK_PINS = A_CLK B_CLK
export SRAM_TAP_BUFFER = sg13g2_buf_8
# capture branches: the 512x64 macros' capture gates and taps hang from one branch buffer of their own
export SRAM_CAPTURE_BRANCH = 1
export SRAM_BRANCH_BUFFER = sg13g2_buf_8
export SRAM_BRANCH_SIZES = sg13g2_buf_8 sg13g2_buf_16
export SRAM_BRANCH_DRIVER_SIZES = sg13g2_buf_8 sg13g2_buf_16
export SRAM_BRANCH_TREE_GATE = u_cg_datapath.u_cg
# the 512x64 macros' taps take one of these sizes, whose slews give the least clock-to-output, and an empty
# value sizes them for delay
export SRAM_TAP_SLEW_SIZES = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# the capture registers' last delay buffer is sized for their target, and leaves within CLOCK_PULL_IN ns of the
# latest other register take larger buffers
export SRAM_CAPTURE_FINE = 1
export CLOCK_PULL_IN = 0

# clock budget at the slow corner
export CLOCK_INSERTION_LIMIT = 2.7
export CLOCK_SKEW_LIMIT = 0.6

# repair after the tree
# delay cells, kept out of synthesis, pad the hold paths into the SRAMs
export REPAIR_DONT_USE_CELLS = $(filter-out sg13g2_dlygate*,$(DONT_USE_CELLS))
export HOLD_SLACK_MARGIN = 0.1

# eco on sign-off's parasitics
# the nets that the eco changes are routed again after its timing, and sign-off then read the SRAM address
# inputs up to 16 ps below the eco's figure (runs r17 and r19). The eco therefore repairs hold to 20 ps over
# sign-off's bar.
export ECO_HOLD_MARGIN = 0.12
# buffers on the clock paths of the latest ordinary registers that the ECO stage may enlarge for the span
export ECO_LATE_BRANCHES = 24
# the ECO stage delays early ordinary branches while the register skew is over ECO_REGISTER_SKEW ns, inside the
# release's 0.25 ns bar on the register tree, with at most ECO_EARLY_BRANCHES changes
export ECO_REGISTER_SKEW = 0.20
export ECO_EARLY_BRANCHES = 24
# span trim on the extracted ECO result (flow/span_trim.tcl): the skew target's span aim, the read slack that no
# SRAM may lose below, and the credit that read slack over that floor earns against the span
export SPAN_TRIM_TARGET = 0.58
export SPAN_TRIM_READ_FLOOR = 0.065
export SPAN_TRIM_SLACK_WEIGHT = 0.05
export SPAN_TRIM_SLACK_CAP = 0.12
export SPAN_TRIM_ROUNDS = 40
# Each input group gets its margin of hold slack over the mean arrival in the ECO's hold repair. The repair at
# 6.944 ns made the AXI4-Lite read address paths 0.2 ns faster, and a margin of 0.18 ns left s_axi_araddr's hold
# requirement 200 ps over release 1.0's view, beyond that interface's 172 ps of slack there (run r49).
export PORT_HOLD_INPUTS = clk 0.18 {pix_in_* disp_out_ready} aclk 0.28 {s_axi_*}
# the clk and aclk pins may arrive this far apart at the fast corner (integration notes, section Clocks)
export CLOCK_PIN_TOLERANCE = 0.18
# the clk and aclk mean register arrivals stay this close, and the ECO stage resizes the balance chain among
# these cells to keep them so
export CLOCK_MEAN_MATCH = 0.05
# aclk's mean lands CLOCK_MEAN_AIM ns after clk's at the slow corner after the ECO, as in release 1.6 (0.015 ns
# slow, 0.029 ns fast): with aclk 0.006 ns earlier, the hold repair of the configuration crossings from u_regs
# into u_pix_in took 55 delay cells (run r52). The tree stage aims CLOCK_BALANCE_AIM, since routing put aclk
# about 0.02 ns later than the tree stage's estimate and the ECO stage can only slow aclk down.
export CLOCK_MEAN_AIM = 0.02
export CLOCK_BALANCE_AIM = 0.0
export BALANCE_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# global route
export GRT_ADJUST_METAL2 = 0.5
export GRT_ADJUST_METAL3 = 0.4
export GRT_ADJUST_UPPER = 0.15
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 10

# detailed route and fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
