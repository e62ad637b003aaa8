# Region tile of release 1.6: the final 1.5 tile as it is, judged with the shift mode that times scan_en
include = "signoff/puw_tile.limits.toml"
name = "puw_tile-r16"
design = "$src/designs/puw_tile.json"

[vars]
src = "build/r16/src"

# The synthesis of 1.6's RTL, whose tile is 1.5's, is the reference that equivalence proves the netlist against.
[files]
synth = "build/r16/tile/synth/puw_tile.v"
def = "build/r16/tile/final/puw_tile.def"
gds = "build/r16/tile/final/puw_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/puw_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puw_tile_shift.sdc"]

# Tile port budgets. Every tile port faces a top register a few microns away,
# so inputs arrive 30% into the period and outputs are due 30% before its end.
[[timing.port]]
name = ["in_*", "cal_req_*", "wake_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["out_*", "cal_rsp_*"]
modes = ["func"]
output_pct = [0.0, 30.0]

# The scan ports face the top's west edge, up to 460 um away. The top keeps 40%
# of the period outside its own pins and its wire to the far tiles takes about
# another 45%, so scan inputs arrive 85% into the period and scan outputs are due
# 85% before its end. The nearest tile's wire and buffers at the top still give
# scan inputs at least 60 ps after the mean clock arrival, in both modes.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.060, 0.757]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0.0, 85.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 85.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.060, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The level is a copy of the final 1.5 tile, every file of which equals 1.5's by MD5
# (build/r16/tile/copied.md5), so there is no start to compare with and no net routed again.

# Releases 1.4 to 1.6 keep 1.3's power goal: at most 3% above release 1.2's 12.71 mW (tile-r12-signoff-3)
[[goal]]
figure = "power_mw"
max = 13.09

# Outline of release 1.3, kept by 1.4 to 1.6, derived in the Specification (Floorplan of release 1.3):
# 36.342 x 219.780 um
[[goal]]
figure = "die_area_um2"
max = 7988
