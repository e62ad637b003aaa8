# ORFS settings of the region tile

export DESIGN_NAME = puw_tile
export DESIGN_NICKNAME = puw_tile
export PLATFORM = asap7
export PUW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SDC_FILE = $(PUW_ROOT)/constraints/puw_tile_func.sdc
export VERILOG_FILES = $(PUW_ROOT)/rtl/puw_tile.sv

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
export TILE_UTILIZATION = 58
export TILE_ASPECT_RATIO = 6.2
export PRE_FLOORPLAN_TCL = $(PUW_ROOT)/flow/tile/outline.tcl
export FOOTPRINT_TCL = $(PUW_ROOT)/flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = $(PUW_ROOT)/flow/tile/scan_swap.tcl
export TAPCELL_TCL = $(PUW_ROOT)/flow/tile/taps.tcl
export PDN_TCL = $(PUW_ROOT)/flow/tile/pdn.tcl
export TILE_SOUTH_PINS = clk rst_n wake_* in_* scan_*
export TILE_NORTH_PINS = out_* cal_*
export TILE_PIN_CORNER_KEEPOUT = 1.0
export TILE_SUPPLY_PIN_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export REMOVE_ABC_BUFFERS = 1

# Placement
export SLICE_GRID = u_grid.
export SLICE_WEIGHT = u_weight.
export SLICE_SITES = $(RESULTS_DIR)/slice_sites.tsv
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PUW_ROOT)/flow/tile/slices.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PUW_ROOT)/flow/tile/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PUW_ROOT)/flow/tile/placed.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export SKIP_REPORT_METRICS = 1
