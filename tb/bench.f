tb/puw_ref_pkg.sv
tb/puw_tb.sv
