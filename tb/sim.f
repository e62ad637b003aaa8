rtl/puw_bridge_compute.sv
rtl/puw_bridge_ring.sv
rtl/puw_cal_bus.sv
rtl/puw_cal_stage.sv
rtl/puw_clock_gate.sv
rtl/puw_collector.sv
rtl/puw_distance.sv
rtl/puw_grid.sv
rtl/puw_leading_one.sv
rtl/puw_pe.sv
rtl/puw_reset_sync.sv
rtl/puw_ring_node.sv
rtl/puw_store.sv
rtl/puw_strip.sv
rtl/puw_sync.sv
rtl/puw_tile.sv
rtl/puw_tile_cal.sv
rtl/puw_tile_ctrl.sv
rtl/puw_top.sv
rtl/puw_weight.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/puw_ref_pkg.sv
tb/puw_tb.sv
