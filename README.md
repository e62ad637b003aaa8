# Ergene-PUW

Ergene-PUW is the linearized pileup weighting block of a trigger correlator
ASIC. For each region of up to 12 neutral and 12 vertex-matched charged
candidates it sums pT/dR2 of the charged candidates in an annulus around every
neutral, takes a 5.3-bit logarithm of the sum, forms a linear weight from it
and the neutral's pT with calibration chosen by region group and |eta| bin, and
returns the neutral with its pT scaled by the weight. It is hardened on ASAP7
at 1.122 GHz (891 ps) as twelve copies of one region tile, each with a 4 x 3
systolic grid, and a top with the input and output strips, the register ring
node and the calibration bus.

![Layout of puw_top](doc/images/puw_top.png)

The pictures are generated: `make r16-pictures` draws the 1.6 top and
`make r15-pictures` the tile at full size from the routed levels
(`flow/top/picture.tcl`, `flow/tile/picture.tcl`, into `build/r16/top/final/`
and `build/r15/tile/final/`), and the copies here were reduced with
ImageMagick, the top to 900 pixels wide and the tile
([doc/images/puw_tile_r15.png](doc/images/puw_tile_r15.png)) to 700 pixels
high, both at 32 colours (`magick IN -resize 900x -dither None -colors 32
-strip PNG8:OUT`). They show the layouts that top-r16-signoff-3 and
tile-r16-signoff-2 judged. ECO 2 and ECO 3 changed a few wires alone, so they
look as 1.4's ([doc/images/puw_tile_r14.png](doc/images/puw_tile_r14.png)).

## Status

**Release 1.6** is the newest release and the default of `make signoff`
and `make handoff`. It is ECO 3, made in the metal and via
layers alone on 1.5's final top with two of 1.4's spares, and its tile is
1.5's, copied with the MD5 of every file. It mends three faults of 1.5
(Design review, Review of release 1.6):

- The node's launch is gated by the ring reset's registered stage
  (`ring_tree_rst_n_q`) instead of its synchronizer, whose asynchronous clear
  could load the request registers with fields of two accesses. The
  Interface's Resets gives which frames are executed around a ring reset.
- The crossing's held answer has no reset, so a compute reset cannot change
  it while the ring half takes it (`spare_bridge_and3x1_0`, and
  `spare_bridge_nor2x1_0` keeps the acknowledge's reset).
- The shift mode times `scan_en` with its 4 ns budget on `clk` into every
  scan flop's select and clock gate on `clk`, tiles included. Timed, one top
  flop missed hold by 59.1 ps, since its select sat on the port's own net;
  ECO 3 moves it onto the buffer tree.

The RTL change is [eco/r16_rtl.patch](eco/r16_rtl.patch). A four-state bench
of resets at a clock edge (`tb/reset_edge`, `make reset-edge-test`) fails on
1.5's sources in both cases and passes on 1.6's (reset-edge-1). ECO 3 routes
14 nets again with no cell added, moved or resized and 1.5's base layers,
placement, clock tree and pins kept (sign-off's frozen check, and the own
mask-layer compare). Both levels are signed off with `--record`
(tile-r16-signoff-2, top-r16-signoff-3). One `make signoff RELEASE=1.6
SIGNOFF_FLAGS=--release` in a clean clone of commit `d5eba61` (rel-r16-2,
72 minutes) rebuilt 1.0 to 1.5, matched the twelve earlier final DEFs to
their sums (`eco/r16_earlier.md5`), made the same 1.6 DEFs again (top
`5dc867d9`, tile `edf3211c`, 1.5's) and gave `SIGNOFF PASS puw_tile-r16`
and `SIGNOFF PASS puw_top-r16`, with every own check and the bench of resets
at a clock edge passing (excerpt in
[runs/r16_release_excerpt.txt](runs/r16_release_excerpt.txt)). The hand-off
(handoff-1.6-1) repeats 1.5's LEF and pin table line for line, and CI passed
alone in a fresh clone in 1,069 s (ci-1.6-1). The record
is [runs/r16.rst](runs/r16.rst).

One target stays missed, listed in [signoff/pending](signoff/pending): no
mode times `scan_en` into the selects of chain 51's 285 `ring_clk` flops,
which the shift mode holds at 1. `scan_en` has one budget on `clk`, and the
specification bounds every crossing between the clocks at 0.891 ns, which a
path starting 4 ns into the period cannot meet (best figure -4,822.6 ps at
SS, r16-shift-3); a second budget on `ring_clk` meets every shift check
there (r16-shift-2) but leaves the `clk` copy without that bound, which
sign-off refuses. Every release reads the current constraints, and on 1.5's
top the shift mode now finds the 59.1 ps hold miss that ECO 3 mends
(r16-shift-1), so `make signoff RELEASE=1.5` fails there; the releases
before 1.5 were not judged again.

Earlier releases, each still built by `make signoff RELEASE=...` with its
own bench and record:

- **1.5** ([runs/r15.rst](runs/r15.rst)): ECO 2 in metal on 1.4's spares, a
  read of an address that holds no register answered with zero and no error,
  and the ring node at 0x52; tile-r15-signoff-3 and top-r15-signoff-2 (its
  release run rel-r15-2 failed in one part, Release 1.5).
- **1.4** ([runs/r14.rst](runs/r14.rst)): 1.3's netlist again with 129
  spare cells a tile and 294 at the top; tile-r14-signoff-3 and
  top-r14-signoff-3.
- **1.3** ([runs/r13.rst](runs/r13.rst)): 1.2's netlist in a smaller
  outline, tile 36.342 x 219.780 um at 58.7%, top 487.080 x 243.540 um
  (-8.1%); tile-r13-signoff-5 and top-r13-signoff-6.
- **1.2** ([runs/r12.rst](runs/r12.rst),
  [power](runs/r12_power.rst)): unit clock gates, block power from 228.08 to
  164.36 mW at the same clock and function; tile-r12-signoff-4 and
  top-r12-signoff-4.
- **1.1** ([runs/eco1.rst](runs/eco1.rst)): ECO 1, a full weight of 256, as
  a scripted ECO on the routed 1.0 layouts; tile-eco1-signoff-2 and
  top-eco1-signoff-1.
- **1.0** ([runs/signoff_release.rst](runs/signoff_release.rst)): the first
  release from the frozen RTL; tile-signoff-8 and top-signoff-4.

`rtl/` is unchanged since 1.0, and every later RTL change is a patch in
[eco/](eco/), 1.6's `eco/r16_rtl.patch` included; so are the model and bench
changes of 1.1, 1.4 and 1.5. `tb/` has gained two directed benches since 1.0,
`tb/store_clear` and `tb/reset_edge`, and its earlier files are unchanged.
[signoff/pending](signoff/pending) lists the one miss above, and
`signoff lock` passes in the working checkout. Figures name the
run that made them; the runs are listed in [runs/README.rst](runs/README.rst).

## Targets and results

Sign-off figures of release 1.6, from tile-r16-signoff-2 and
top-r16-signoff-3 (whole runs with `--record`); "own" marks the project's
own scripts on the same layouts (r16-checks-tile-1, r16-checks-top-2). 1.5's
figures follow in parentheses where 1.6 moved them; the full comparison is in
runs/r16.rst, Before and after.

| Target (specification) | Tile (`puw_tile`) | Top (`puw_top`) |
|---|---|---|
| Die area, goals of 1.3: tile at most 7,988 um2, top at most 118,624 um2 | 36.342 x 219.780 um, 7,987.2 um2 | 487.080 x 243.540 um, 118,623.5 um2 |
| Tile utilization 58%, taps and spares included; own band 57 to 59% | 58.75% | n/a |
| Workload power at TT, goals: tile at most 13.09 mW, block at most 169.3 mW | 12.83 mW | block 165.98 mW; own cells 11.99 mW |
| Compute clock 891 ps, setup at SS with OCV | +12.1 ps | +18.9 ps (1.5: +21.4) |
| Hold at FF (func / shift) | +8.9 / +6.9 ps | +15.1 / +1.3 ps (1.5: +13.1, before `scan_en` was timed) |
| Scan shift at 100 MHz, `scan_en` timed into every select and clock gate | met, `scan_en` included (+4,566.5 ps setup) | met on `clk`; chain 51's 285 `ring_clk` selects held, not timed (pending) |
| Port registers within 45 ps of the mean arrival | 33.1 ps, 36.7 ps at SS (own) | 11.3 ps |
| Clock slew at TT at most 60 ps | 52.1 ps | 28.9 ps |
| Static IR drop, 1% tile / 2% top | 0.46% | 1.65% |
| Top channels at most 12 um | n/a | 2.538 um |
| Routing layers: tile M1-M5, top M1-M7, M8-M9 power | M2-M5 | M2-M7, power on M8-M9 |
| SLVT at most 28% of cells (own) | 9.3% | 8.8% of 344,703 cells, tiles included |
| Idle power at most 15% of full load, TT (own) | 0.8% (tile alone) | block 3.5%: 5.80 of 167.43 mW (own estimate of full load) |
| Region interval 12 cycles, latency at most 38 | 12, 32 cycles (bench) | 12, 32 cycles (bench) |
| Slice placement within 1 um of site (own) | 0.000 um | n/a |
| About 348,000 cells | 26,936 placed a tile | 291,259 logic cells in all levels (sign-off); 21,471 placed in the top |
| Spare cells as planned, used ones named (own) | 129 in 6 clusters, 2 used | 294 in 14 clusters, 3 used, and 12 x 129 in the tiles |
| Metal-only change: nets routed again at most 40, base layers kept | 1.5's tile, no layer changed | 14 nets; frozen check, mask layers M2-M5, V1-V4 |
| DRC, LVS, antennas | 0 violations | 0 violations |
| Coverage, mutants | 100% lines, 93.3% mutants | 100% lines, 100% mutants |
| Scan chains (own shift simulation) | 1,560, 1,563, 1,563, 1,560 | 52 chains pass |
| Flat timing across the hierarchy (own) | n/a | SS setup +15.0 ps (registers) / +18.3 ps (ports); FF hold +8.9 / +16.8 ps; shift hold +6.9 ps, +1.2 ps from `scan_en` |
| Reset, four-state (own) | pass | pass |

## Building

The repository needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys, KLayout, and the sign-off command `signoff`, which judges every level.
Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before the first run.

| Command | What it does |
|---|---|
| `make test` | the CI suite: model tests on `model/` and on 1.5's copy, the directed benches of the store's clear and of resets at a clock edge (which must fail on 1.5's sources) with their self-tests, sign-off's function checks on both levels of every release (1.0's and 1.6's in full: lock, design, bench, coverage, mutants), the tile's flow through placement with its floorplan checks and equivalence, and the early constraint checks of both levels |
| `make signoff` | the default release (1.6): rebuilds 1.0 from RTL to GDS, ECO 1 on it, 1.2, 1.3, 1.4 and 1.5, checks the twelve earlier final DEFs against their sums, copies 1.5's tile, makes ECO 3 in metal on 1.5's final top, and runs the sign-off command, the own checks and the bench of resets at a clock edge on both 1.6 levels; `RELEASE=1.5` judges 1.5 with the model's tests on 1.5's copy and the 1.5 bench on 1.4 with one RTL patch; `RELEASE=1.4`, `1.3`, `1.2`, `1.1` or `1.0` an earlier release; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | the integrator's views of the default release (1.6) into `build/r16/handoff`, `RELEASE=1.5` into `build/r15/handoff` (other releases likewise), each mode's SDC read back at SS, TT and FF, and the LEF and pin table compared with the release before line for line (1.6's with 1.5's); never rebuilds a level |
| `make handoff-selftest` | gives each of the hand-off's checks one faulty input, which it must fail |
| `make r16-tile`, `make r16-top` | the copy of 1.5's tile, and ECO 3 on a copy of 1.5's final top with its views, in `build/r16`; `make r16-record` writes the top's record, `make r16-pictures` the picture |
| `make reset-edge-test`, `make run-checks-r16-tile`, `make run-checks-r16-top` | the four-state bench of resets at a clock edge on 1.5's and 1.6's sources; the own checks on the 1.6 levels |
| `make r16-changed-paths`, `make r16-check-earlier` | the slack of the paths that ECO 3 changed, in 1.5 and 1.6; the twelve earlier final DEFs against `eco/r16_earlier.md5` |
| `make r15-tile`, `make r15-top` | ECO 2 on copies of 1.4's final levels, with their views, in `build/r15`; `make r15-record` writes each level's record, `make r15-pictures` the pictures |
| `make r15-bench-one-patch`, `make r15-model-test` | the 1.5 bench on 1.4 with one RTL patch, which must fail in the other change's cases alone; the model's tests on 1.5's copy |
| `make run-checks-r15-tile`, `make run-checks-r15-top` | the own checks on the 1.5 levels, with the spare check's 1.5 branch and the mask-layer compare |
| `make r15-changed-paths` | the slack of the paths that ECO 2 changed, in 1.4 and 1.5 |
| `make r15-check-earlier` | the ten earlier final DEFs against `eco/r15_earlier.md5` |
| `make r14-tile`, `make r14-top` | 1.4's levels to GDS with their views and pictures in `build/r14` |
| `make r14-trial`, `make run-signoff-r14-trial` | the metal-only trial on a copy of the final 1.4 tile, and its frozen, DRC and LVS checks |
| `make spare-reach` | each spare cluster's reach from the slack of its paths, on 1.3's layouts |
| `make r13-tile`, `make r12-tile`, `make eco1-tile`, `make final-tile` | an earlier release's tile (and `-top`) to GDS |

`.ci/run` installs what CI needs and runs `make test`.

## Documents

- [Specification](doc/specification.rst): the plan, with the schedule, clocks, floorplan, budgets and spare cells.
- [Interface](doc/interface.rst): ports, framing, arithmetic, the ring and the register map.
- [Microarchitecture](doc/microarchitecture.rst): tile ports, reset tree and calibration bus.
- [Verification](doc/verification.rst): the bench, its runs, mutants and the own checks.
- [Design review](doc/design_review.rst): the review's failing cases and their fixes, release by release.
- [Integration notes](doc/integration.rst): hand-off views, spare cells and what the block expects.
- [Runs](runs/README.rst): the table of runs and the record of each release.
