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
# Cell area from the netlist with scan to the routed tile: 4,612 to 4,854 um2 in tile-route-1.
export TILE_AREA_GROWTH = 1.05
export TILE_ASPECT_RATIO = 6.2
# A later release keeps the die and pins of the released tile, whose final DEF this names.
export TILE_KEEP_DEF ?=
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
# The placer's own estimate left the busiest 1% of the die at 1.09 of its routing aim, and the
# grid's middle column then overflowed in global routing. We aim the swelling of cells at 0.9.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree hangs below the root clock gate, and its insertion delay is taken off the wake
# paths, so we build it of SLVT drivers only, with a skew bound that keeps the tree builder
# from trading skew for slack. Timing repair waits for the SDC's port delays at the mean
# arrival, which clock_repair.tcl reads again once the tree exists.
export TILE_SDC = $(SDC_FILE)
export TILE_ROOT_GATE = ICGx5_ASAP7_75t_SL
export TILE_UNIT_GATE = ICGx3_ASAP7_75t_SL
export PRE_CTS_TCL = $(PUW_ROOT)/flow/tile/clock.tcl
export POST_CTS_TCL = $(PUW_ROOT)/flow/tile/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -max_slew 55
export HOLD_SLACK_MARGIN = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(PUW_ROOT)/flow/tile/global_routed.tcl

# Finish
export POST_FINAL_REPORT_TCL = $(PUW_ROOT)/flow/tile/final.tcl
