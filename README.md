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

The picture is generated. `make r13-top` writes it at full size from the
routed 1.3 top (`flow/top/picture.tcl`, into `build/r13/top/final/puw_top.png`);
`make r12-top`, `make final-top` and their tile targets do the same for 1.2
and 1.0. The copy shown here was made from the 1.3 top of r13-top-hold-2, the
layout that top-r13-signoff-5 judged, with ImageMagick, at 900 pixels wide and
32 colours: `magick build/r13/top/final/puw_top.png -resize 900x -dither None -colors 32 -strip PNG8:doc/images/puw_top.png`.
The 1.3 tile (r13-tile-1, judged by tile-r13-signoff-2) is
[doc/images/puw_tile_r13.png](doc/images/puw_tile_r13.png), drawn by
`flow/tile/picture.tcl` from `build/r13/tile/final/puw_tile.def` and reduced
the same way to 700 pixels high.

## Status

- **Release 1.4** (in progress, not signed off) lays out 1.3's netlist
  again in 1.3's outline and pins with planned clusters of spare cells for
  metal-only changes: 6 clusters, 129 cells and 13.1 um2 a tile, 14 clusters
  and 294 cells at the top. Both 1.4 levels pass the sign-off command with
  `--record` (tile-r14-signoff-2: 12.97 mW, setup +12.1 ps; top-r14-signoff-2:
  block 167.64 mW, setup +21.4 ps), the top's mutant 24 is caught by the 1.4
  bench, and a metal-only trial passed the frozen check, DRC and LVS. The
  release run, CI on 1.4 and the 1.4 hand-off have not passed yet, so 1.3
  stays the default release ([runs/r14.rst](runs/r14.rst)).
- **Release 1.3** lays out release 1.2's netlist again in a smaller outline:
  the tile sized at 58% for 1.2's cells, 36.342 x 219.780 um (1.2: 38.070 x
  230.310 um), and the top's 2:1 outline following from it, 487.080 x
  243.540 um (1.2: 508.140 x 254.070 um, -8.1% of die area). The function,
  clocks, port budgets and every signal pin's name, layer, edge and order are
  1.2's; only the outline, the pin positions and the grid's shapes changed
  (Specification, Floorplan of release 1.3; the record is
  [runs/r13.rst](runs/r13.rst)). The top's hold repair on the global routes
  now leaves alone the nets behind the tiles' outputs, whose paths met hold
  with room and had been padded for clock skew alone, so the top has 8,861
  hold buffers instead of 10,733 (runs/r13.rst, The top's hold buffers).
  Both 1.3 levels are signed off from one `make signoff RELEASE=1.3` in a
  clean clone of commit `412edab`, fast-forwarded to `5a6d2b4` (which adds
  only the top's record row) before its top sign-off, with build/ linked to
  an empty folder and `SIGNOFF_FLAGS=--release`: `SIGNOFF PASS puw_tile-r13`
  (tile-r13-signoff-5) and `SIGNOFF PASS puw_top-r13` (top-r13-signoff-6),
  with every own check passing. The same run rebuilt the six final DEFs of
  1.0, 1.1 and 1.2 to their released sums (`eco/r13_earlier.md5`). The tile
  is at 58.7% (goal band 57 to 59%), the tile draws 12.97 mW (goal 13.09 mW,
  1.2: 12.71 mW) and the block 167.45 mW (goal 169.3 mW, 1.2: 164.36 mW).
  The hand-off of 1.3 (handoff-1.3-4, in the release clone) keeps every
  pin's name, layer, edge and order and replaces 1.2's footprint; its SDC
  reads back at SS, TT and FF. `make signoff` and `make handoff` default to
  1.3. Open: nothing pending; the weaknesses that the record lists stay
  listed (runs/r13.rst, Weaknesses and what stays open), among them the
  tile's 2.1% more power than 1.2 and the strips kept at 1.2's height for the
  top's clock. The first 1.3 top, without the narrower hold repair, was
  signed off the same way (tile-r13-signoff-3, top-r13-signoff-3, and again
  on a newly installed machine as tile-r13-signoff-4 and top-r13-signoff-4).
  CI passed in fresh clones of `33813bb` (ci-1.3-3, 13 min 50 s) and of
  `303c3d3` (ci-1.3-4, with the directed bench of the store's clear). The first CI run (ci-1.3-1) failed when the sign-off
  command's mutants check of 1.0's top timed out in its front end after
  45 minutes, a time-out not met again in ci-1.3-3 (823 s, runs/README.rst).
  CI also passed in a fresh clone of `8b33436` (ci-1.3-5), which holds the
  narrower hold repair and the release records.
- **Release 1.2** is release 1.1 with unit clock gates that cut the workload
  power at the same clock, function, outline and pins. 78 gates below each
  tile's root gate replace the hold multiplexers of 3,202 of its 6,240
  registers (store, calibration, processing elements' sums and neutrals), and
  6 gates do the same for the 294 request registers of the top's calibration
  bus. The change is a second patch in [eco/](eco/), applied after ECO 1's to
  a copy of the sources, and both levels are laid out again inside 1.1's
  outlines with 1.1's pins. The record is [runs/r12.rst](runs/r12.rst), and
  the power report behind it [runs/r12_power.rst](runs/r12_power.rst).
  Both 1.2 levels are signed off from one `make signoff` in a clean clone of
  commit `1812bac` (build/ linked to an empty folder), with
  `SIGNOFF_FLAGS=--release`: `SIGNOFF PASS puw_tile-r12` (tile-r12-signoff-4)
  and `SIGNOFF PASS puw_top-r12` (top-r12-signoff-4), with every own check and
  the proof of equivalence with 1.1 passing. The power goals are met: the
  tile draws 12.71 mW (goal 15.25 mW, 1.1: 17.95 mW) and the block 164.36 mW
  (goal 195.8 mW, 1.1: 228.08 mW), with the top's own cells at 11.89 mW
  (1.1: 12.73 mW). The same run rebuilt 1.0 and 1.1 and reproduced their
  final DEFs, the 1.1 top's now byte for byte 1.0's. Later commits change
  only documents and records, and `.ci/run` passed on commit `15251ea`
  (ci-1.2). Open: nothing; the weaknesses that the record
  lists stay listed, among them one surviving mutant that the locked bench
  cannot see (Verification, Surviving mutants of 1.2). A directed bench of
  its own now catches that mutant (`make store-clear-test`).
- **Release 1.1** is release 1.0 with ECO 1, a full weight of 256 (Interface,
  Weighting). It was made as an ECO on the released layouts: the frozen RTL,
  constraints and flow still rebuild 1.0, the change is a patch in
  [eco/](eco/) applied to a copy of the sources, and a scripted stage adds 31
  cells to the routed tile and routes 70 of its 32,817 nets again, with no
  other cell moved. The top keeps 1.0's netlist, placement, tree and wires.
  The record is [runs/eco1.rst](runs/eco1.rst).
  Both ECO levels are signed off from one `make signoff` in a clean clone of
  commit `23d0949` (build/ linked to an empty folder), with
  `SIGNOFF_FLAGS=--release`: `SIGNOFF PASS puw_tile-eco1`
  (tile-eco1-signoff-2) and `SIGNOFF PASS puw_top-eco1` (top-eco1-signoff-1),
  and every own check passed. The same run rebuilt release 1.0 first and
  reproduced its final DEFs. Later commits change only documents and records.
  The same run on a replacement machine, from a clean clone of commit
  `db5f652`, gave the same verdicts, DEFs and figures (tile-eco1-signoff-3,
  top-eco1-signoff-2), and `.ci/run` passed on that commit (ci-1.1).
  `make signoff RELEASE=1.1` signs off its levels.
- **Release 1.0** was signed off from one `make signoff` in a clean clone of
  commit `bd4d0bc`: `SIGNOFF PASS puw_tile` (tile-signoff-8) and
  `SIGNOFF PASS puw_top` (top-signoff-4), with every own check passed
  ([runs/signoff_release.rst](runs/signoff_release.rst)). `make signoff
  RELEASE=1.0` still signs off those levels.
- **RTL** was frozen at commit `3346e2f`. One change followed, for three reset
  cases that directed bench trials showed failing (Design review, as-built
  architecture); `rtl/` is unchanged since. ECO 1 and the unit clock gates of
  1.2 are the changes after release 1.0, each a patch in [eco/](eco/);
  release 1.3 changes only the layout.
- Closed: every target in the table below. Open: nothing;
  [signoff/pending](signoff/pending) is empty, and `signoff lock` passes in
  the working checkout. The hand-off's known limits
  (Integration notes, Known limits) are limits of the views, not misses, and
  the weaknesses that the ECO's record lists stay listed there.
- The hand-off views of 1.3 come from `make handoff RELEASE=1.3` in its
  release clone (handoff-1.3-3: the LEF and pin table differ from 1.2's only
  in outline and positions, checked by the compare and its self-test, and
  each mode's SDC reads back at SS, TT and FF with 3,007 of 3,007 registers
  clocked). The hand-off views of 1.2 come from `make handoff RELEASE=1.2` in the release clone
  (handoff-1.2-4: the top's LEF and pin table equal 1.0's and 1.1's line for
  line, and each mode's SDC reads back at SS and FF with 3,007 of 3,007
  registers clocked; [Integration notes](doc/integration.rst)). Those of 1.1
  come from `make handoff RELEASE=1.1` (handoff-1.1).

Figures below name the run that made them; the runs are listed in
[runs/README.rst](runs/README.rst).

## Targets and results

Sign-off figures are release 1.3's, from tile-r13-signoff-2 and
top-r13-signoff-5 (whole runs with `--record` on the layouts that the release
run rebuilt); "own" marks the project's own scripts on the same layouts. The
figures of 1.2 follow in parentheses where 1.3 moved them; 1.2's, 1.1's and
1.0's are in [runs/r12.rst](runs/r12.rst), [runs/eco1.rst](runs/eco1.rst) and
[runs/signoff_release.rst](runs/signoff_release.rst).

| Target (specification) | Tile (`puw_tile`) | Top (`puw_top`) |
|---|---|---|
| Die area, goals of 1.3: tile at most 7,988 um2, top at most 118,624 um2 (the derived outlines) | 36.342 x 219.780 um, 7,987.2 um2 (1.2: 8,767.9 um2) | 487.080 x 243.540 um, 118,623.5 um2, a 2:1 rectangle (1.2: 129,103.1 um2) |
| Tile utilization 58%, taps included; own band 57 to 59% | 58.7% (1.2: 52.6%) | n/a |
| Workload power at TT, goals of 1.3: tile at most 13.09 mW, block at most 169.3 mW | 12.97 mW (1.2: 12.71 mW) | block 167.45 mW (1.2: 164.36 mW); the top's own cells 11.80 mW (1.2: 11.89 mW) |
| Compute clock 891 ps, setup at SS with OCV | +8.6 ps (1.2: +4.2 ps) | +40.1 ps (1.2: +33.9 ps) |
| Hold at FF (func / shift) | +6.1 / +4.1 ps (1.2: +8.8 / +6.8 ps) | +15.1 / +13.1 ps |
| Scan shift at 100 MHz | met (shift mode, sign-off) | met (shift mode, sign-off) |
| Port registers within 45 ps of the mean arrival | 26.7 ps (sign-off), 29.1 ps at SS (own) | 26.3 ps (sign-off) |
| Clock slew at TT at most 60 ps | 50.8 ps (1.2: 55.5 ps) | 36.2 ps (1.2: 29.6 ps) |
| Static IR drop, 3% shared 1% tile / 2% top | 0.45% (1.2: 0.41%) | 1.67% (1.2: 1.37%) |
| Top channels at most 12 um | n/a | 2.538 um |
| Routing layers: tile M1-M5, top M1-M7, M8-M9 power | M2-M5 | M2-M7, power on M8-M9 |
| SLVT at most 28% of cells (own) | 9.3% | 9.0% of 342,493 cells, tiles included |
| Idle power at most 15% of full load, TT (own) | 0.8% (tile alone) | block 3.4%: 5.74 of 169.9 mW (own estimate of full load) |
| Region interval 12 cycles, latency at most 38 | 12, 32 cycles (bench) | 12, 32 cycles (bench) |
| Slice placement within 1 um of site (own) | 0.000 um | n/a |
| About 348,000 cells | 26,806 placed a tile | 291,259 logic cells in all levels (sign-off; 1.2's netlist); 20,821 placed in the top |
| DRC, LVS, antennas | 0 violations | 0 violations |
| Coverage, mutants | 100% lines and branches, 93.3% mutants | 100% lines and branches, 96.7% mutants |
| Scan chains (own shift simulation) | 4 chains of 1,560 | 52 chains pass |
| Flat timing across the hierarchy (own) | n/a | SS setup +29.0 ps (registers) / +40.2 ps (ports); FF hold +6.0 / +15.8 ps; shift passes (hold +4.0 ps) |
| Reset, four-state (own) | pass | pass |
| Equivalence of 1.2 with 1.1, register by register (own) | proved, 78 gates as enables; 1.3 is 1.2's netlist | proved, 6 gates as enables |

The outlines: the tile at 58% of its core, with taps, measures 36.342 by
219.780 um, which with two strips of 40 rows and 1.08 um margins gives a top
of 487.080 by 243.540 um, a 2:1 rectangle (Specification, Floorplan of release
1.3). The locked limits' die-area goals of 1.0 (8,768 and 129,104 um2) pass
as well.

## Building

The repository needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys, KLayout, and the sign-off command `signoff`, which judges every level.
Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before the first run.

| Command | What it does |
|---|---|
| `make test` | the CI suite: model tests, the directed bench of the store's clear and its self-test, sign-off's function checks on both levels of 1.0, of ECO 1, of 1.2 and of 1.3, the tile's flow through placement with its floorplan checks and equivalence, and the early constraint checks of both levels |
| `make signoff` | the default release's levels (1.3): `RELEASE=1.3` rebuilds 1.0 from RTL to GDS, ECO 1 on it and 1.2, checks the six earlier final DEFs against their released sums, lays out 1.3, and runs the sign-off command and the project's own checks on both 1.3 levels; `RELEASE=1.2`, `1.1` or `1.0` signs off an earlier release's levels instead; `SIGNOFF_FLAGS=--release` for the release bars |
| `make bench` | the twelve testbench runs of 1.0 in Verilator |
| `make final-tile`, `make final-top` | one level of 1.0 to GDS |
| `make eco1-src`, `make eco1-synth` | the patched copy of the sources in `build/eco1/src`, and its synthesis |
| `make eco1-tile`, `make eco1-top` | the ECO stage on the released tile, and the top with the ECO tile merged, with their views |
| `make r12-src`, `make r12-tile`, `make r12-top` | the copy of the sources with both patches in `build/r12/src`, and 1.2's levels to GDS with their views, in 1.1's die and pins |
| `make r13-tile`, `make r13-top` | 1.3's levels to GDS with their views in `build/r13`, in the outline derived for 1.3, with 1.2's pins in their order |
| `make r13-check-earlier`, `make r13-floorplan-selftest` | the six earlier final DEFs against `eco/r13_earlier.md5`, and the own floorplan check's 1.3 band failing on 1.2's tile |
| `make r12-equivalence`, `make r12-equivalence-selftest` | the proof that 1.2 equals 1.1 register by register with the unit gates as enables, and its check on an enable without the reset |
| `make eco1-paths` | the weight unit's paths before and after the ECO in both modes, and the slew of every touched net |
| `make views-tile`, `make views-top` | LEF and Liberty of a level, one session a corner |
| `make checks-final-tile`, `make checks-top` | the project's own checks on the routed 1.0 levels; `checks-eco1-tile`, `checks-eco1-top` on the ECO's |
| `make eco-tile`, `make eco-top` | the routed ECO stage of a level, between route and final in the chain to GDS |
| `make handoff` | the integrator's views of the default release (`RELEASE=1.3` into `build/r13/handoff`, `1.2` into `build/r12/handoff`, `1.1` into `build/eco1/handoff`, `1.0` into `build/handoff`), with each mode's SDC read back at SS and FF (and TT from 1.3); 1.3's LEF and pin table are compared with 1.2's (outline and positions may change, pin order and edges may not), earlier releases' with 1.0's line for line; never rebuilds a level |
| `make handoff-selftest` | gives each of the hand-off's checks one faulty input, which it must fail |

`.ci/run` installs what CI needs and runs `make test`.

## Documents

- [Specification](doc/specification.rst): the plan, with the schedule, clocks, floorplan and budgets.
- [Interface](doc/interface.rst): ports, framing, arithmetic, the ring and the register map.
- [Microarchitecture](doc/microarchitecture.rst): tile ports, reset tree and calibration bus.
- [Design review](doc/design_review.rst): the review's failing cases and their fixes.
- [Integration notes](doc/integration.rst): hand-off views and what the block expects.
- [Runs](runs/README.rst): the table of runs and their records; [ECO 1](runs/eco1.rst) is the record of release 1.1, and [Release 1.2](runs/r12.rst) with [its power report](runs/r12_power.rst) the record of release 1.2, and [Release 1.3](runs/r13.rst) the record of release 1.3.
