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

The pictures are generated: `make r14-top` and `make r14-tile` draw them at
full size from the routed 1.4 levels (`flow/top/picture.tcl`,
`flow/tile/picture.tcl`, into `build/r14/*/final/`), and the copies here were
reduced with ImageMagick, the top to 900 pixels wide and the tile
([doc/images/puw_tile_r14.png](doc/images/puw_tile_r14.png)) to 700 pixels
high, both at 32 colours (`magick IN -resize 900x -dither None -colors 32
-strip PNG8:OUT`). They show the layouts that tile-r14-signoff-2 and
top-r14-signoff-2 judged (DEF MD5 5a139367 and 04f7af6a).

## Status

**Release 1.4** is the current release. It lays out 1.3's netlist again in
1.3's outline and pins and adds planned clusters of spare cells, so that a
small functional change found after the base layers are made can be wired in
metal alone (Specification, Spare cells): 6 clusters, 129 cells and 13.1 um2
a tile, 14 clusters, 294 cells and 29.9 um2 at the top, every spare gate with
its inputs tied and its output open, and each cluster's spare flop clocked and
on a scan chain. The top's mutant 24 is now caught by the bench, whose gaps
run carries the store's first-slot case as a patch of its own in
[eco/](eco/). Both levels are signed off from one `make signoff RELEASE=1.4
SIGNOFF_FLAGS=--release` in a clean clone of commit `3530427` with build/
linked to an empty folder (rel-r14-2): `SIGNOFF PASS puw_tile-r14`
(tile-r14-signoff-3) and `SIGNOFF PASS puw_top-r14` (top-r14-signoff-3),
with every own check passing; the same run rebuilt the eight final DEFs of
1.0 to 1.3 to their sums (`eco/r14_earlier.md5`). A metal-only change was
tried once on a copy of the final tile: two spares wired by incremental
routing alone passed the sign-off command's frozen check of the base layers,
DRC and LVS (metal-trial-1). The hand-off (handoff-1.4-1) repeats 1.3's LEF
and pin table line for line. CI passed in fresh clones of the release commit and of the commit that made 1.4 the default (ci-1.4-1, ci-1.4-2). `make
signoff` and `make handoff` default to 1.4. The record is
[runs/r14.rst](runs/r14.rst), with what stays open: the top's setup margin
fell from +40.1 to +21.4 ps, and a word multiplexer on the weight unit's
output (ECO 1's change) cannot be made again in metal alone
(Specification, Spare cells).

Earlier releases, each still built and signed off by `make signoff
RELEASE=...` with its own bench and record:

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

`rtl/` is unchanged since 1.0; ECO 1, the unit clock gates and 1.4's bench
case are patches in [eco/](eco/). [signoff/pending](signoff/pending) is
empty, and `signoff lock` passes in the working checkout. Figures name the
run that made them; the runs are listed in [runs/README.rst](runs/README.rst).

## Targets and results

Sign-off figures of release 1.4, from tile-r14-signoff-2 and
top-r14-signoff-2 (whole runs with `--record` on the layouts that the release
run rebuilt); "own" marks the project's own scripts on the same layouts
(r14-checks-tile-1, r14-checks-top-1). 1.3's figures follow in parentheses
where 1.4 moved them; the full comparison is in runs/r14.rst, Before and
after.

| Target (specification) | Tile (`puw_tile`) | Top (`puw_top`) |
|---|---|---|
| Die area, goals of 1.3: tile at most 7,988 um2, top at most 118,624 um2 | 36.342 x 219.780 um, 7,987.2 um2 | 487.080 x 243.540 um, 118,623.5 um2 |
| Tile utilization 58%, taps and spares included; own band 57 to 59% | 58.75% (1.3: 58.67%) | n/a |
| Workload power at TT, goals: tile at most 13.09 mW, block at most 169.3 mW | 12.97 mW | block 167.64 mW (1.3: 167.45); own cells 11.98 mW |
| Compute clock 891 ps, setup at SS with OCV | +12.1 ps (1.3: +8.6) | +21.4 ps (1.3: +40.1) |
| Hold at FF (func / shift) | +8.9 / +6.9 ps (1.3: +6.1 / +4.1) | +15.1 / +13.1 ps |
| Scan shift at 100 MHz | met (shift mode) | met (shift mode) |
| Port registers within 45 ps of the mean arrival | 33.1 ps (1.3: 26.7), 37.6 ps at SS (own) | 11.3 ps (1.3: 26.3) |
| Clock slew at TT at most 60 ps | 52.1 ps (1.3: 50.8) | 28.9 ps (1.3: 36.2) |
| Static IR drop, 1% tile / 2% top | 0.46% | 1.64% |
| Top channels at most 12 um | n/a | 2.538 um |
| Routing layers: tile M1-M5, top M1-M7, M8-M9 power | M2-M5 | M2-M7, power on M8-M9 |
| SLVT at most 28% of cells (own) | 9.3% | 8.8% of 344,703 cells, tiles included |
| Idle power at most 15% of full load, TT (own) | 0.8% (tile alone) | block 3.4%: 5.82 of 170.06 mW (own estimate of full load) |
| Region interval 12 cycles, latency at most 38 | 12, 32 cycles (bench) | 12, 32 cycles (bench) |
| Slice placement within 1 um of site (own) | 0.000 um | n/a |
| About 348,000 cells | 26,936 placed a tile | 291,259 logic cells in all levels (sign-off); 21,471 placed in the top |
| Spare cells, count by type and cluster as planned (own) | 129 in 6 clusters | 294 in 14 clusters, and 12 x 129 in the tiles |
| DRC, LVS, antennas | 0 violations | 0 violations |
| Coverage, mutants | 100% lines, 93.3% mutants | 100% lines, 100% mutants (1.3: 96.7%) |
| Scan chains (own shift simulation) | 1,560, 1,563, 1,563, 1,560 | 52 chains pass |
| Flat timing across the hierarchy (own) | n/a | SS setup +15.0 ps (registers) / +19.1 ps (ports); FF hold +8.9 / +16.9 ps; shift hold +6.9 ps |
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
| `make test` | the CI suite: model tests, the directed bench of the store's clear and its self-test, sign-off's function checks on both levels of every release (1.4's in full: lock, design, bench, coverage, mutants), the tile's flow through placement with its floorplan checks and equivalence, and the early constraint checks of both levels |
| `make signoff` | the default release (1.4): rebuilds 1.0 from RTL to GDS, ECO 1 on it, 1.2 and 1.3, checks the eight earlier final DEFs against their sums, lays out 1.4, and runs the sign-off command and the own checks on both 1.4 levels; `RELEASE=1.3`, `1.2`, `1.1` or `1.0` signs off an earlier release instead; `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | the integrator's views of the default release into `build/r14/handoff` (earlier releases by `RELEASE=`), each mode's SDC read back at SS, TT and FF, and 1.4's LEF and pin table compared with 1.3's line for line; never rebuilds a level |
| `make handoff-selftest` | gives each of the hand-off's checks one faulty input, which it must fail |
| `make r14-tile`, `make r14-top` | 1.4's levels to GDS with their views and pictures in `build/r14` |
| `make r14-trial`, `make run-signoff-r14-trial` | the metal-only trial on a copy of the final 1.4 tile, and its frozen, DRC and LVS checks |
| `make spare-reach` | each spare cluster's reach from the slack of its paths, on 1.3's layouts |
| `make r14-check-earlier` | the eight earlier final DEFs against `eco/r14_earlier.md5` |
| `make run-checks-r14-tile`, `make run-checks-r14-top` | the own checks on the 1.4 levels, the spare check among them |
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
