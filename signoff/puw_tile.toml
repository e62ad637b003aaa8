# Region tile, hardened once and placed twelve times
include = "signoff/puw_tile.limits.toml"
design = "designs/puw_tile.json"

[files]
synth = "build/tile/synth/puw_tile.v"
def = "build/tile/final/puw_tile.def"
gds = "build/tile/final/puw_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/puw_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puw_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
