# Top level with the twelve hardened tiles
include = "signoff/puw_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/top/synth/puw_top.v"
def = "build/top/final/puw_top.def"
gds = "build/top/final/puw_top.gds"

[[macro]]
name = "puw_tile"
lef = "build/tile/views/puw_tile.lef"
gds = "build/tile/final/puw_tile.gds"
lib = { slow = "build/tile/views/puw_tile_slow.lib", typical = "build/tile/views/puw_tile_typical.lib", fast = "build/tile/views/puw_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/puw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puw_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
