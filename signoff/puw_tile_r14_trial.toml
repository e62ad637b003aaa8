# Region tile of release 1.4 after a scratch metal-only change on its spares (a trial, not released)
include = "signoff/puw_tile.limits.toml"
name = "puw_tile-r14-trial"
design = "build/r14/src/designs/puw_tile.json"

# The bad-input run of the frozen check gives another DEF with -D layout=...
[vars]
layout = "build/r14/trial/final/puw_tile.def"

[files]
synth = "build/r14/trial/start/synth/puw_tile.v"
def = "$layout"
gds = "build/r14/trial/final/puw_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/puw_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puw_tile_shift.sdc"]

# The start is a copy of the final 1.4 tile's DEF, whose MD5 the trial's log records.
[frozen]
start = "build/r14/trial/start/puw_tile.def"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "a metal-only change connects spare gates and routes only their nets again, so every cell, fill and tap keeps its place and only wires may differ"
