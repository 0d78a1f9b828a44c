# Dalianite-FSA block setup

# Design
export DESIGN_NAME     = fsa
export DESIGN_NICKNAME = fsa
export PLATFORM        = ihp-sg13g2

FSA_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FSA_ROOT := $(abspath $(FSA_FLOW)/../..)
FSA_LIB  := $(FSA_ROOT)/flow/lib

export VERILOG_FILES ?= $(sort $(wildcard $(FSA_ROOT)/rtl/*.v))
export SDC_FILE       = $(FSA_FLOW)/func.sdc
export FSA_FLOW_DIR   = $(FSA_FLOW)
export FSA_FUNC_SDC   = $(FSA_FLOW)/func.sdc
export FSA_SHIFT_SDC  = $(FSA_FLOW)/shift.sdc

# Leave scan_en free in the flow's constraints, so that hold repair covers shift
export FSA_SCAN_EN_FREE = 1

# Memories
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Synthesis and the single-corner steps read the slow corner, and repair sees both.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The speed script maps with &nf, which keeps the flop enable and FIFO read
# multiplexers as mux2 and mux4 cells. The area script's map command builds
# them from NAND, OAI and inverter gates, for about 10,000 more cells.
export ABC_AREA           = 0
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The outline follows the synthesized area at 53% with macros, unless DIE_AREA
# and CORE_AREA are given. They are fixed here at RTL freeze, from the area of
# the frozen RTL's synthesis with scan flops (outline.tcl, run 4).
export DIE_AREA  = 0 0 2415.84 1610.28
export CORE_AREA = 17.28 11.34 2398.56 1598.94
export FSA_UTILIZATION  = 0.53
export FSA_ASPECT       = 1.5
export FSA_MARGIN_X     = 17.28
export FSA_MARGIN_Y     = 11.34
export FSA_MACRO_HALO   = 10
export FSA_PB_GAP       = 40
export FSA_PARITY_GAP   = 10
export FSA_WEST_SHARE   = 0.465
export PRE_FLOORPLAN_TCL   = $(FSA_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FSA_FLOW)/floorplan_scan.tcl
export MACRO_PLACEMENT_TCL = $(FSA_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = $(FSA_MACRO_HALO) $(FSA_MACRO_HALO)
export TAPCELL_TCL         = $(FSA_FLOW)/tapcell.tcl
export PDN_TCL             = $(FSA_FLOW)/pdn.tcl
export MAKE_TRACKS         = $(FSA_LIB)/tracks.tcl
export FASTROUTE_TCL       = $(FSA_LIB)/fastroute.tcl
export PRE_IO_PLACEMENT_TCL = $(FSA_FLOW)/pins.tcl
export FSA_PIN_LAYER_H = Metal3
export FSA_PIN_LAYER_V = Metal2
export IO_PLACER_H = $(FSA_PIN_LAYER_H)
export IO_PLACER_V = $(FSA_PIN_LAYER_V)

# Wire parasitics
# The estimates take per-layer and per-length wire values fitted to run 11's
# extraction, scaled to each corner as sign-off does, and repair keeps a
# margin for the nets that route longer than their estimate.
export LAYER_PARASITICS_FILE = $(FSA_FLOW)/parasitics.tcl
export CAP_MARGIN            = 20
export SLEW_MARGIN           = 20

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.05
export TNS_END_PERCENT        = 100
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FSA_FLOW)/macro_nets.tcl
export POST_GLOBAL_PLACE_TCL  = $(FSA_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FSA_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL  = $(FSA_FLOW)/place.tcl

# Scan
# Only the single-drive scan flop with both outputs is used, so the resizer
# may not trade it for another.
export DONT_USE_CELLS = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1

# Clock tree
# The Liberty fanout limit of 8 binds the tree too. clk_core gets its own
# trunk ahead of the tree builder, and timing repair moves to a step of its
# own after the schedule, once the SDC is read again against the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 250
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FSA_FLOW)/clock_trunk.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(FSA_FLOW)/global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# Reports
export SKIP_REPORT_METRICS = 0
