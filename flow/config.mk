# ============================================================================
# config.mk    ORFS settings for the plywood chip
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SRAM        := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = plywood
export DESIGN_NICKNAME = plywood
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Design and views
# ============================================================================
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# The flow repairs both modes at once with the test pins free. Sign-off reads
# func.sdc and shift.sdc. Later stages lose SDC_FILE, so the constraint check
# finds the source under a name of its own.
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC       = $(SDC_FILE)

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Timing repairs both corners. Synthesis maps against the slow corner, where
# the timing targets hold.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The stock metrics reports take about three minutes up to placement. Slack
# after placement comes from make timing-place instead.
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# The platform takes the period from the first create_clock in SDC_FILE, which
# here sits in a sourced part, so the core period is set directly.
export ABC_CLOCK_PERIOD_IN_PS = 7299

# Without the pads in the list, ABC uses input pads as buffers.
export DONT_USE_CELLS     = sg13g2_IOPad*

# ============================================================================
# Floorplan
# ============================================================================
# The outline is derived from the cell area as routed, clock trees, hold and
# repair buffers included, so that cells and SRAMs fill 52% of the core. The
# SRAM columns and the spine set the width, and the rest of the area goes to
# the height, which is the logic area south of the bank band. The cell area is
# that of the routed database of run 6 (1,765.92 x 1,882.44 um core, 55.2%).
#
#   SRAMs                10 x 702.83 x 136.97 um           962,666 um2
#   standard cells       42,529 as routed                  872,853 um2
#   cells and SRAMs                                      1,835,519 um2
#   core at 52%          cells and SRAMs / 0.52          3,529,844 um2
#   width                2 x 702.83 + 360 um spine        1,765.66 um
#                        on the 0.48 um site grid         1,765.92 um
#   height               core area / width                1,998.90 um
#                        on the 3.78 um row grid          1,999.62 um
#
# Each die edge holds the seal ring offset (70 um), the bond pad (70 um) and
# the pad cell (180 um), and 40 um more are left for the core ring. The core
# corner is rounded up to 30.24 um, the least common multiple of the 0.48 um
# site and the 3.78 um row.
CORE_WIDTH    = 1765.92
CORE_HEIGHT   = 1999.62
EDGE_TO_CORE  = 360
outline       = $(shell awk -v w=$(CORE_WIDTH) -v h=$(CORE_HEIGHT) -v e=$(EDGE_TO_CORE) 'BEGIN { \
                  g = 30.24; o = g * int((e + g - 0.001) / g); \
                  cw = 0.48 * int(w / 0.48 + 0.5); ch = 3.78 * int(h / 3.78 + 0.5); \
                  printf "%.2f %.2f %.2f %.2f %.2f %.2f", o, o, o + cw, o + ch, 2 * o + cw, 2 * o + ch }')
export CORE_AREA = $(wordlist 1,4,$(outline))
export DIE_AREA  = 0 0 $(wordlist 5,6,$(outline))

export FOOTPRINT_TCL       = $(FLOW_DIR)/pad_ring.tcl
export DONT_BUFFER_PORTS   = 1
export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_netlist.tcl

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO     = 20 20
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_pad_taps.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.60
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_netlist.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_placement.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The SRAM clock pins come off their nets before the tree is built and join
# leaves of the register tree after it, so that they are balanced with the
# flops. The registers in each SRAM channel get a driver of their own at the
# channel's mouth before the tree is built, and so a tree of their own. Repair waits for the hook, which reads the SDC again with the tree.
# The Liberty fanout limit of 8 binds the clock tree too.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_sram_clocks.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_BUF_DISTANCE       = 200
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                                -distance_between_buffers 200 -root_buf sg13g2_buf_16 \
                                -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 \
                                -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export HOLD_SLACK_MARGIN      = 0.05

# Routing moved the worst setup path by 0.18 ns from its global-route figure,
# so setup repair keeps 0.2 ns.
export SETUP_SLACK_MARGIN     = 0.20

# ============================================================================
# Routing and finish
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_antenna_end.tcl
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route_antenna_start.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_antenna_end.tcl

# Antenna checks and repairs in global routing, detailed routing and the
# post-route ECO run to ratios this many percent under the kit's, for the
# reason given in antenna_margin.tcl: 10% is twenty times the largest
# difference seen between the checker and the deck.
export ANTENNA_RATIO_MARGIN   = 10

# Plain fill only: decap cells break Metal1 spacing (M1.b) in the kit's deck.
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
