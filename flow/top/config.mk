# ORFS settings of the top level

export DESIGN_NAME = puw_top
export DESIGN_NICKNAME = puw_top
export PLATFORM = asap7
export PUW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SDC_FILE = $(PUW_ROOT)/constraints/puw_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export TOP_SHIFT_SDC = $(PUW_ROOT)/constraints/puw_top_shift.sdc
export VERILOG_FILES = $(PUW_ROOT)/rtl/puw_top.sv

# Tile views
# One folder holds the tile's LEF, its Liberty for each corner and, once routed, its GDS.
export TILE_VIEWS ?= $(PUW_ROOT)/build/tile/views
TILE_VIEW_DIR := $(abspath $(TILE_VIEWS))
export ADDITIONAL_LEFS += $(TILE_VIEW_DIR)/puw_tile.lef
export ADDITIONAL_GDS = $(wildcard $(TILE_VIEW_DIR)/puw_tile.gds)
export GDS_ALLOW_EMPTY = puw_tile

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/puw_tile_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEW_DIR)/puw_tile_fast.lib

# Floorplan
export TOP_STRIP_ROWS = 40
export TOP_CHANNEL_SITES = 40
export TOP_WEST_MIN_WIDTH = 10.0
export TOP_MARGIN = 1.08
# A later release keeps the pins of the released top, whose final DEF this names.
export TOP_KEEP_DEF ?=
export PRE_FLOORPLAN_TCL = $(PUW_ROOT)/flow/top/outline.tcl
export FOOTPRINT_TCL = $(PUW_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PUW_ROOT)/flow/tile/scan_swap.tcl
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PUW_ROOT)/flow/top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 1

# Placement
# The tiles' scan nets keep to M6 and M7 from placement on, see the routing script.
export TOP_SCAN_ROUTING = $(PUW_ROOT)/tools/top_scan_routing.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PUW_ROOT)/flow/top/fences.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PUW_ROOT)/flow/top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PUW_ROOT)/flow/top/placed.tcl
export PLACE_DENSITY = 0.55
# The wire estimate before routing reads the scan paths to the far tiles some 70 ps faster
# than sign-off's extraction of their routes, so repair aims every path at 80 ps of setup
# slack. Other paths keep far more than that.
export SETUP_SLACK_MARGIN = 80
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
export PRE_CTS_TCL = $(PUW_ROOT)/flow/top/clock.tcl
export POST_CTS_TCL = $(PUW_ROOT)/flow/top/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Routing
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCAN_ROUTING)
export POST_GLOBAL_ROUTE_TCL = $(PUW_ROOT)/flow/top/global_routed.tcl
# Hold margin of the repair on the global routes, in ps. At 20 ps its buffers cost the
# candidate inputs their setup (top-route-8: -3.3 ps at SS), while sign-off read hold at FF
# with 15 ps to spare (top-route-5).
export TOP_GRT_HOLD_MARGIN = 5
# Setup margin of the tiles' scan ports on the global routes, in ps. Flat timing with the
# tiles' netlists read the far tiles' scan outputs 30 ps below the top's own timing with the
# tile's views (top-route-9: scan_out[41] at -0.6 ps flat, +29.3 ps at sign-off), and the
# far tiles' scan inputs missed by 17 ps at sign-off when only the outputs had the margin
# (top-route-11).
export TOP_GRT_SCAN_MARGIN = 30
# Repeaters of the tiles' scan wires on the global routes: one BUFx16f every 120 um at most
# in place of the buffer chains of placement and repair (top-route-13: from -43 to +172 ps
# at the global routes on scan_in[46] into tile 11).
export TOP_SCAN_REPEATER_STEP = 120
export TOP_SCAN_REPEATER_CELL = BUFx16f_ASAP7_75t_SL
# Hold margin of the tiles' scan inputs on the global routes, in ps, which the routed ECO
# can no longer pad.
export TOP_GRT_SCAN_HOLD_MARGIN = 50
export PRE_DETAIL_ROUTE_TCL = $(TOP_SCAN_ROUTING)

# Sign-off views
export PRE_FINAL_REPORT_TCL = $(PUW_ROOT)/flow/top/final.tcl
export SKIP_REPORT_METRICS = 1
