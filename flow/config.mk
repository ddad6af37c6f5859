# ORFS settings for t2_demap on ASAP7

export DESIGN_NAME = t2_demap
export DESIGN_NICKNAME = t2_demap
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export FLOORPLAN_DIR ?= $(FLOW_DIR)/floorplan
export RULES_DIR ?= $(PROJECT_DIR)/build/rules
export PRODUCT_RULES ?= $(RULES_DIR)/product_rules.tcl

# macros
export SRAM_MASTERS = fakeram7_2048x39 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# libraries and corners
# LVT comes first, so flip-flops, ties and clock buffers are LVT. SLVT is
# there for the resizer. The SRAM views are typical only and serve both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export RTL_DIR ?= $(PROJECT_DIR)/rtl
export RTL_PACKAGES ?= $(RTL_DIR)/t2_demap_pkg.sv $(filter-out %/t2_demap_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*_pkg.sv)))
export VERILOG_FILES ?= $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/t2_demap.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HDL_FRONTEND = slang
export NUM_DU ?= 21
export VERILOG_TOP_PARAMS = NUM_DU $(NUM_DU)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
# The rule set generator sizes the die from the synthesized area (52% of the
# core for cells and macros, 1.2 times wider than high) and writes DIE_AREA
# and CORE_AREA next to the rule set.
-include $(RULES_DIR)/floorplan.mk
# The bank wall stands under a north band of 60 um, so that every core clock
# sink lies within the clock reach of the clk pin. The fabric clock's logic
# takes the north band east of FLOORPLAN_ACLK_WEST (um from the west edge).
export FLOORPLAN_NORTH_BAND = 60.0
export FLOORPLAN_ACLK_WEST = 190.0
export FLOORPLAN_CLOCK_REACH = 450.0
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_hooks.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOORPLAN_DIR)/regions.tcl
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOORPLAN_DIR)/pdn_stacks.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TNS_END_PERCENT = 100

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Run r7 placed at 0.62 packed the demapper's part of the east column to
# 56% of cell area in its densest 20 um tile, where the detailed router's
# first iteration left most of its M2 markers. At 0.50 (run r8) the same
# tile came to 46% and the east column's mean from 42% to 37%.
export PLACE_DENSITY ?= 0.50
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/setup.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/setup.tcl

# clock tree
# The tree is built with timing repair skipped, then the SDC is read again
# so that port budgets follow the built tree, and only then is timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
# Clock buffers are SLVT, although LVT comes first for everything else. With
# one cell in the list it is the root buffer too. The tree builder takes the
# list even for a cell that DONT_USE_CELLS bars, so keep the two apart.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
export CTS_BUF_DISTANCE = 60
# The core clock's tree is built before the tree builder runs
# (flow/clock_trunk.tcl), which then makes only the fabric clock's tree.
# Run r7's extracted leaf nets (the flow's parasitics, TT libraries) had 153
# clock pins over 60 ps of slew, worst 87.6 ps, all on clock gates of 20 to
# 38 flops spread over up to 40 um (half perimeter): the gates' own output
# slew was 38 to 53 ps and the rest came from the leaf wire, which grows
# with the square of its length. A span of 20 um quarters the wire's part,
# and 32 flops keep the gate's own slew near 45 ps.
export CLOCK_LEAF_LIMIT = 32
export CLOCK_LEAF_SPAN = 20.0
export CLOCK_FENCED_LEAF_LIMIT = 40
export CLOCK_FENCED_LEAF_SPAN = 40.0
export CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TAP_LIMIT = 8
export CLOCK_BRANCH_TAPS = 6
export CLOCK_SEGMENT = 140.0
# Branch heads on one distribution buffer. Run r11's single buffer drove 36
# heads (87 fF at SS) with 69 ps of slew at TT on global-routing parasitics,
# but sign-off on the extracted design of r11 and r13 found no register
# clock pin over 41.0 ps at TT. Three buffers (12 heads each, run r12) took
# 15 ps off the insertion delay at global routing and were not routed. The
# default is one buffer for all 36 heads, the tree of the signed-off run r13.
export CLOCK_POINT_LOAD ?= 36
export CLOCK_BALANCE_PADDING = 0
export CTS_ARGS = -clk_nets aclk -sink_clustering_enable -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list $(CTS_BUF_LIST)
# Hold margin from run r5: among the fast-corner endpoints within 20 ps of
# failing at global routing, the extracted slack was lower by up to 11.8 ps
# for 99.9% of them (6.3 ps for 99%).
export HOLD_SLACK_MARGIN = 12
# Run r5's routed design broke the 320 ps slew limit by up to 21% at 14 pins
# that the repair had met on estimated wires, so slew and capacitance are
# repaired with 20% in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Run r7's setup slack fell from +1.75 ps at global routing to -1.7 ps on
# the flow's extraction, so setup is repaired with 8 ps in hand.
export SETUP_SLACK_MARGIN = 8
export FLOW_SDC_FILE = $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# Pre-routed trunk nets (flow/trunk_route.tcl): on run r11's tree (the
# clock stage of runs r14 to r19, the same database) it routes all 379
# trunk nets, and the product rule check passes on the result. Run r15
# wrote them as ROUTED wires and the router rewired 123 of them (588 pieces
# below M6). Run r19 wrote them as FIXED wires: the router left them and
# ended clean, and make check-rules passed on the routed database, but the
# router had laid other nets' M6 wires over three of them without a marker
# (three shorts in sign-off's layout-versus-schematic check) and three
# trunk nets had partial parasitics, so the pre-route is off by default.
export TRUNK_PREROUTE ?= 0
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
# The router's markers of every iteration are kept, so that those of the
# first iteration can be read by type and place.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# ECO on the routed database: extraction, timing at both corners and clock
# slew at the typical corner, and repair of any miss before the final report
# (flow/eco.tcl). Its repair stopped in detailed routing (DRT-1231) in its
# first run; the stage now destroys the wires of a net without pin access
# and routes again. ECO_REPAIR=0 reports the misses and passes the routed
# database on unchanged.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_REPAIR ?= 1
# Hold target of the ECO stage's repair, on the flow's extraction: on run
# r13 sign-off read hold at FF 2.0 ps below the stage's figure (+0.34 ps
# against +2.3 ps), and flat timing of a top read hold inside a block 4 to
# 6 ps worse than the block alone (sign-off tool's help, "closing", ASAP7
# at 20,000 cells and more), so 8 ps.
export ECO_HOLD_MARGIN ?= 8

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/setup.tcl
