# Top level of release 1.6: ECO 3 made in metal alone on the final 1.5 top, with the 1.5 tile in each place
include = "signoff/puw_top.limits.toml"
name = "puw_top-r16"
design = "$src/design.json"
patience = 3

[vars]
src = "build/r16/src"

# The synthesis of 1.6's RTL is the reference that equivalence proves the ECO's netlist against.
[files]
synth = "build/r16/top/synth/puw_top.v"
def = "build/r16/top/final/puw_top.def"
gds = "build/r16/top/final/puw_top.gds"

[[macro]]
name = "puw_tile"
lef = "build/r16/tile/views/puw_tile.lef"
gds = "build/r16/tile/final/puw_tile.gds"
lib = { slow = "build/r16/tile/views/puw_tile_slow.lib", typical = "build/r16/tile/views/puw_tile_typical.lib", fast = "build/r16/tile/views/puw_tile_fast.lib" }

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

# Bits 47:34 of a charged candidate word (identification and quality) carry nothing
# that the weighting uses (Interface, candidate word): bits 48t+34 to 48t+47 of lane t.
[[allow]]
what = "unread_input"
names = [
  "cand_chg_data[34]", "cand_chg_data[35]", "cand_chg_data[36]", "cand_chg_data[37]", "cand_chg_data[38]", "cand_chg_data[39]",
  "cand_chg_data[40]", "cand_chg_data[41]", "cand_chg_data[42]", "cand_chg_data[43]", "cand_chg_data[44]", "cand_chg_data[45]",
  "cand_chg_data[46]", "cand_chg_data[47]", "cand_chg_data[82]", "cand_chg_data[83]", "cand_chg_data[84]", "cand_chg_data[85]",
  "cand_chg_data[86]", "cand_chg_data[87]", "cand_chg_data[88]", "cand_chg_data[89]", "cand_chg_data[90]", "cand_chg_data[91]",
  "cand_chg_data[92]", "cand_chg_data[93]", "cand_chg_data[94]", "cand_chg_data[95]", "cand_chg_data[130]", "cand_chg_data[131]",
  "cand_chg_data[132]", "cand_chg_data[133]", "cand_chg_data[134]", "cand_chg_data[135]", "cand_chg_data[136]", "cand_chg_data[137]",
  "cand_chg_data[138]", "cand_chg_data[139]", "cand_chg_data[140]", "cand_chg_data[141]", "cand_chg_data[142]", "cand_chg_data[143]",
  "cand_chg_data[178]", "cand_chg_data[179]", "cand_chg_data[180]", "cand_chg_data[181]", "cand_chg_data[182]", "cand_chg_data[183]",
  "cand_chg_data[184]", "cand_chg_data[185]", "cand_chg_data[186]", "cand_chg_data[187]", "cand_chg_data[188]", "cand_chg_data[189]",
  "cand_chg_data[190]", "cand_chg_data[191]", "cand_chg_data[226]", "cand_chg_data[227]", "cand_chg_data[228]", "cand_chg_data[229]",
  "cand_chg_data[230]", "cand_chg_data[231]", "cand_chg_data[232]", "cand_chg_data[233]", "cand_chg_data[234]", "cand_chg_data[235]",
  "cand_chg_data[236]", "cand_chg_data[237]", "cand_chg_data[238]", "cand_chg_data[239]", "cand_chg_data[274]", "cand_chg_data[275]",
  "cand_chg_data[276]", "cand_chg_data[277]", "cand_chg_data[278]", "cand_chg_data[279]", "cand_chg_data[280]", "cand_chg_data[281]",
  "cand_chg_data[282]", "cand_chg_data[283]", "cand_chg_data[284]", "cand_chg_data[285]", "cand_chg_data[286]", "cand_chg_data[287]",
  "cand_chg_data[322]", "cand_chg_data[323]", "cand_chg_data[324]", "cand_chg_data[325]", "cand_chg_data[326]", "cand_chg_data[327]",
  "cand_chg_data[328]", "cand_chg_data[329]", "cand_chg_data[330]", "cand_chg_data[331]", "cand_chg_data[332]", "cand_chg_data[333]",
  "cand_chg_data[334]", "cand_chg_data[335]", "cand_chg_data[370]", "cand_chg_data[371]", "cand_chg_data[372]", "cand_chg_data[373]",
  "cand_chg_data[374]", "cand_chg_data[375]", "cand_chg_data[376]", "cand_chg_data[377]", "cand_chg_data[378]", "cand_chg_data[379]",
  "cand_chg_data[380]", "cand_chg_data[381]", "cand_chg_data[382]", "cand_chg_data[383]", "cand_chg_data[418]", "cand_chg_data[419]",
  "cand_chg_data[420]", "cand_chg_data[421]", "cand_chg_data[422]", "cand_chg_data[423]", "cand_chg_data[424]", "cand_chg_data[425]",
  "cand_chg_data[426]", "cand_chg_data[427]", "cand_chg_data[428]", "cand_chg_data[429]", "cand_chg_data[430]", "cand_chg_data[431]",
  "cand_chg_data[466]", "cand_chg_data[467]", "cand_chg_data[468]", "cand_chg_data[469]", "cand_chg_data[470]", "cand_chg_data[471]",
  "cand_chg_data[472]", "cand_chg_data[473]", "cand_chg_data[474]", "cand_chg_data[475]", "cand_chg_data[476]", "cand_chg_data[477]",
  "cand_chg_data[478]", "cand_chg_data[479]", "cand_chg_data[514]", "cand_chg_data[515]", "cand_chg_data[516]", "cand_chg_data[517]",
  "cand_chg_data[518]", "cand_chg_data[519]", "cand_chg_data[520]", "cand_chg_data[521]", "cand_chg_data[522]", "cand_chg_data[523]",
  "cand_chg_data[524]", "cand_chg_data[525]", "cand_chg_data[526]", "cand_chg_data[527]", "cand_chg_data[562]", "cand_chg_data[563]",
  "cand_chg_data[564]", "cand_chg_data[565]", "cand_chg_data[566]", "cand_chg_data[567]", "cand_chg_data[568]", "cand_chg_data[569]",
  "cand_chg_data[570]", "cand_chg_data[571]", "cand_chg_data[572]", "cand_chg_data[573]", "cand_chg_data[574]", "cand_chg_data[575]",
]
reason = "identification and quality bits of the charged candidates, which the weights do not use"

# The shift mode leaves scan_en free on the compute side, so its functional paths, the
# crossings among them, are searched as in the functional mode. The ring half's flops shift
# there (their selects are held at 1), so the request word that crosses is chain data in
# shift, and its entry of that mode comes first, of the scheme other.
[[crossing]]
scheme = "other"
from = ["u_bridge_ring.request_write_q", "u_bridge_ring.request_wdata_q", "u_bridge_ring.request_addr_q"]
modes = ["shift"]
reason = "in shift the ring half's registers take their scan inputs, so the request word that crosses is not held by the handshake; the functional mode proves it qualified"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

# Ring bridge: a toggle handshake between ring_clk and clk (Interface, register ring).
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_compute.acknowledge_q", "u_bridge_ring.request_toggle_q"]
modes = ["func", "shift"]
reason = "the bridge's request and acknowledge toggles, each taken into the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["bridge_rst_n_q", "u_bridge_ring.reset_n_q"]
modes = ["func", "shift"]
reason = "each half of the bridge holds the other in reset until its own reset has crossed back, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_ring.request_write_q", "u_bridge_ring.request_wdata_q", "u_bridge_ring.request_addr_q"]
modes = ["func"]
reason = "the ring half holds the request from its toggle until the acknowledge returns; the compute half takes it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_compute.rdata_q", "u_bridge_compute.error_q"]
modes = ["func", "shift"]
reason = "the compute half holds the answer from its acknowledge toggle until the next request, and no reset changes it; the ring half takes it when the synchronized acknowledge changes, while it sees the compute half out of reset"

# The start is a copy of the final 1.5 top's DEF, the one that sign-off judged, whose MD5 the
# ECO's log records.
[frozen]
start = "build/r16/top/start/puw_top.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "ECO 3 is a metal-only change: it wires two spare gates that 1.4 placed, moves five gate inputs to other nets and routes only the touched nets again, so every cell, fill and tap, the clock tree and the pins keep their places and only wires and vias may differ"

# Release 1.6 keeps 1.4's goals. A metal ECO that routes more than 40 nets again is no longer
# a small change.
[[goal]]
figure = "nets_rerouted"
max = 40

# Releases 1.4 to 1.6 keep 1.3's power goal: at most 3% above release 1.2's 164.36 mW (top-r12-signoff-3)
[[goal]]
figure = "power_mw"
max = 169.3

# Outline of release 1.3, kept by 1.4 to 1.6, derived in the Specification (Floorplan of release 1.3):
# 487.080 x 243.540 um
[[goal]]
figure = "die_area_um2"
max = 118624

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Bumps: generated by scripts/bump_sources.py from the top's DEF; do not edit by hand.
# VDD and VSS bumps each on a 45 um square grid, the two grids offset by half a
# pitch. Each bump is a 16 um pad, and its feed points are its rail's M9 straps under it.
sources.VDD = [
  ["M9", 17.78, 22.5], ["M9", 28.58, 22.5], ["M9", 60.98, 22.5], ["M9", 71.78, 22.5],
  ["M9", 114.98, 22.5], ["M9", 158.18, 22.5], ["M9", 201.38, 22.5], ["M9", 244.58, 22.5],
  ["M9", 287.78, 22.5], ["M9", 298.58, 22.5], ["M9", 330.98, 22.5], ["M9", 341.78, 22.5],
  ["M9", 384.98, 22.5], ["M9", 428.18, 22.5], ["M9", 471.38, 22.5], ["M9", 17.78, 67.5],
  ["M9", 28.58, 67.5], ["M9", 60.98, 67.5], ["M9", 71.78, 67.5], ["M9", 114.98, 67.5],
  ["M9", 158.18, 67.5], ["M9", 201.38, 67.5], ["M9", 244.58, 67.5], ["M9", 287.78, 67.5],
  ["M9", 298.58, 67.5], ["M9", 330.98, 67.5], ["M9", 341.78, 67.5], ["M9", 384.98, 67.5],
  ["M9", 428.18, 67.5], ["M9", 471.38, 67.5], ["M9", 17.78, 112.5], ["M9", 28.58, 112.5],
  ["M9", 60.98, 112.5], ["M9", 71.78, 112.5], ["M9", 114.98, 112.5], ["M9", 158.18, 112.5],
  ["M9", 201.38, 112.5], ["M9", 244.58, 112.5], ["M9", 287.78, 112.5], ["M9", 298.58, 112.5],
  ["M9", 330.98, 112.5], ["M9", 341.78, 112.5], ["M9", 384.98, 112.5], ["M9", 428.18, 112.5],
  ["M9", 471.38, 112.5], ["M9", 17.78, 157.5], ["M9", 28.58, 157.5], ["M9", 60.98, 157.5],
  ["M9", 71.78, 157.5], ["M9", 114.98, 157.5], ["M9", 158.18, 157.5], ["M9", 201.38, 157.5],
  ["M9", 244.58, 157.5], ["M9", 287.78, 157.5], ["M9", 298.58, 157.5], ["M9", 330.98, 157.5],
  ["M9", 341.78, 157.5], ["M9", 384.98, 157.5], ["M9", 428.18, 157.5], ["M9", 471.38, 157.5],
  ["M9", 17.78, 202.5], ["M9", 28.58, 202.5], ["M9", 60.98, 202.5], ["M9", 71.78, 202.5],
  ["M9", 114.98, 202.5], ["M9", 158.18, 202.5], ["M9", 201.38, 202.5], ["M9", 244.58, 202.5],
  ["M9", 287.78, 202.5], ["M9", 298.58, 202.5], ["M9", 330.98, 202.5], ["M9", 341.78, 202.5],
  ["M9", 384.98, 202.5], ["M9", 428.18, 202.5], ["M9", 471.38, 202.5],
]
sources.VSS = [
  ["M9", 46.98, 45.0], ["M9", 90.18, 45.0], ["M9", 133.38, 45.0], ["M9", 176.58, 45.0],
  ["M9", 219.78, 45.0], ["M9", 230.58, 45.0], ["M9", 262.98, 45.0], ["M9", 273.78, 45.0],
  ["M9", 316.98, 45.0], ["M9", 360.18, 45.0], ["M9", 403.38, 45.0], ["M9", 446.58, 45.0],
  ["M9", 46.98, 90.0], ["M9", 90.18, 90.0], ["M9", 133.38, 90.0], ["M9", 176.58, 90.0],
  ["M9", 219.78, 90.0], ["M9", 230.58, 90.0], ["M9", 262.98, 90.0], ["M9", 273.78, 90.0],
  ["M9", 316.98, 90.0], ["M9", 360.18, 90.0], ["M9", 403.38, 90.0], ["M9", 446.58, 90.0],
  ["M9", 46.98, 135.0], ["M9", 90.18, 135.0], ["M9", 133.38, 135.0], ["M9", 176.58, 135.0],
  ["M9", 219.78, 135.0], ["M9", 230.58, 135.0], ["M9", 262.98, 135.0], ["M9", 273.78, 135.0],
  ["M9", 316.98, 135.0], ["M9", 360.18, 135.0], ["M9", 403.38, 135.0], ["M9", 446.58, 135.0],
  ["M9", 46.98, 180.0], ["M9", 90.18, 180.0], ["M9", 133.38, 180.0], ["M9", 176.58, 180.0],
  ["M9", 219.78, 180.0], ["M9", 230.58, 180.0], ["M9", 262.98, 180.0], ["M9", 273.78, 180.0],
  ["M9", 316.98, 180.0], ["M9", 360.18, 180.0], ["M9", 403.38, 180.0], ["M9", 446.58, 180.0],
  ["M9", 46.98, 225.0], ["M9", 90.18, 225.0], ["M9", 133.38, 225.0], ["M9", 176.58, 225.0],
  ["M9", 219.78, 225.0], ["M9", 230.58, 225.0], ["M9", 262.98, 225.0], ["M9", 273.78, 225.0],
  ["M9", 316.98, 225.0], ["M9", 360.18, 225.0], ["M9", 403.38, 225.0], ["M9", 446.58, 225.0],
]
# End of bumps.
