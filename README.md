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

The picture is generated. `make final-top` writes it at full size from the
routed top (`flow/top/picture.tcl`, into `build/top/final/puw_top.png`), and
`make final-tile` writes the tile's into `build/tile/final/puw_tile.png`. The
copy shown here was made from the top's picture of the release run
(top-signoff-4) with ImageMagick, at 900 pixels wide and 32 colours:
`magick build/top/final/puw_top.png -resize 900x -dither None -colors 32 -strip PNG8:doc/images/puw_top.png`. Release 1.1 keeps the top's layout,
and the 31 cells that ECO 1 adds to each tile are too small to show at this
scale.

## Status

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
- **Release 1.0** was signed off from one `make signoff` in a clean clone of
  commit `bd4d0bc`: `SIGNOFF PASS puw_tile` (tile-signoff-8) and
  `SIGNOFF PASS puw_top` (top-signoff-4), with every own check passed
  ([runs/signoff_release.rst](runs/signoff_release.rst)). `make signoff
  RELEASE=1.0` still signs off those levels.
- **RTL** was frozen at commit `3346e2f`. One change followed, for three reset
  cases that directed bench trials showed failing (Design review, as-built
  architecture); the tile's RTL is unchanged since. ECO 1 is the only change
  after release 1.0, and it is a patch.
- Closed: every target in the table below. Open: nothing;
  [signoff/pending](signoff/pending) is empty. The hand-off's known limits
  (Integration notes, Known limits) are limits of the views, not misses, and
  the weaknesses that the ECO's record lists stay listed there.
- The hand-off views of 1.1 come from `make handoff` on the ECO layouts
  (handoff-1.1: the top's LEF and pin table equal 1.0's line for line, and
  each mode's SDC reads back at SS and FF with 3,007 of 3,007 registers
  clocked; [Integration notes](doc/integration.rst)).

Figures below name the run that made them; the runs are listed in
[runs/README.rst](runs/README.rst).

## Targets and results

Sign-off figures are from the release runs of release 1.1 (tile-eco1-signoff-2,
top-eco1-signoff-1), commit `23d0949`; "own" marks the project's own scripts,
run in the same `make signoff` on the same layouts. Release 1.0's figures are in
[runs/signoff_release.rst](runs/signoff_release.rst); where ECO 1 moved a
figure, 1.0's follows in parentheses.

| Target (specification) | Tile (`puw_tile`) | Top (`puw_top`) |
|---|---|---|
| Compute clock 891 ps, setup at SS with OCV | +7.5 ps (1.0: +18.5 ps) | +13.5 ps |
| Hold at FF (func / shift) | +10.1 / +8.1 ps (1.0: +10.2 / +8.2 ps) | +15.0 / +13.1 ps |
| Scan shift at 100 MHz | met (shift mode, sign-off) | met (shift mode, sign-off) |
| Port registers within 45 ps of the mean arrival | 27.7 ps (sign-off), 32.7 ps at SS (own) | 19.0 ps (sign-off) |
| Clock slew at TT at most 60 ps | 52.4 ps | 30.1 ps |
| Static IR drop, 3% shared 1% tile / 2% top | 0.54% | 1.78% |
| Tile utilization 58% | 57.6% (sign-off) | n/a |
| Outline 2:1 rectangle, fixed at RTL freeze | 38.070 x 230.310 um (8,768 um2) | 508.140 x 254.070 um (129,103 um2) |
| Top channels at most 12 um | n/a | 2.538 um |
| Routing layers: tile M1-M5, top M1-M7, M8-M9 power | M2-M5 | M2-M7, power on M8-M9 |
| SLVT at most 28% of cells (own) | 6.1% | 5.9% of 395,071 cells, tiles included |
| Idle power at most 15% of full load, TT (own) | 0.4% (tile alone) | block 2.6%: 6.00 of 230.8 mW (top's own cells 5.10 of 13.20 mW, tiles 0.90 of 217.6 mW) |
| Region interval 12 cycles, latency at most 38 | 12, 32 cycles (bench) | 12, 32 cycles (bench) |
| Slice placement within 1 um of site (own) | 3,112 registers, 0.000 um on the ECO tile | n/a |
| About 348,000 cells | 31,117 placed a tile | 348,936 logic cells in all levels (sign-off); 395,071 cells in the flat netlist with tree and hold buffers (own); 21,667 placed in the top |
| DRC, LVS, antennas | 0 violations | 0 violations |
| Coverage, mutants | 100% lines and branches, 90% mutants | 100% lines and branches, 97% mutants |
| Scan chains (own shift simulation) | 4 chains of 1,559 to 1,561 | 52 chains pass |
| Flat timing across the hierarchy (own) | n/a | SS setup +6.6 (registers) / +12.5 ps (ports); FF hold +11.5 / +15.0 ps; shift passes |
| Reset, four-state (own) | pass | pass |
| Routed timing of the flow against sign-off | within 0.9 ps (ECO tile) | within 1.0 ps |
| ECO 1 kept the layout ([frozen]) | 31 cells added, 0 resized, moved or removed, 70 of 32,817 nets routed again | netlist, placement, pins, outline and tree unchanged: 0 cells added or moved, 0 nets routed again |

The outline for the limits: the tile at 58% utilization measures 38.070 by
230.310 um (8,768 um2), which gives a top die of 508.140 by 254.070 um, a 2:1
rectangle of 129,103 um2 (Specification, Floorplan). Both are die-area goals
of the sign-off configuration and pass.

## Building

The repository needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys, KLayout, and the sign-off command `signoff`, which judges every level.
Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before the first run.

| Command | What it does |
|---|---|
| `make test` | the CI suite: model tests, sign-off's function checks on both levels of 1.0 and of ECO 1, the tile's flow through placement with its floorplan checks and equivalence, and the early constraint checks of both levels |
| `make signoff` | rebuilds 1.0 from RTL to GDS and ECO 1 on it, and runs the sign-off command and the project's own checks on both ECO levels (release 1.1); `SIGNOFF_FLAGS=--release` for the release bars, `RELEASE=1.0` to sign off 1.0's levels instead |
| `make bench` | the twelve testbench runs of 1.0 in Verilator |
| `make final-tile`, `make final-top` | one level of 1.0 to GDS |
| `make eco1-src`, `make eco1-synth` | the patched copy of the sources in `build/eco1/src`, and its synthesis |
| `make eco1-tile`, `make eco1-top` | the ECO stage on the released tile, and the top with the ECO tile merged, with their views |
| `make eco1-paths` | the weight unit's paths before and after the ECO in both modes, and the slew of every touched net |
| `make views-tile`, `make views-top` | LEF and Liberty of a level, one session a corner |
| `make checks-final-tile`, `make checks-top` | the project's own checks on the routed 1.0 levels; `checks-eco1-tile`, `checks-eco1-top` on the ECO's |
| `make eco-tile`, `make eco-top` | the routed ECO stage of a level, between route and final in the chain to GDS |
| `make handoff` | the integrator's views of release 1.1 in `build/eco1/handoff` (`RELEASE=1.0` for 1.0's in `build/handoff`), with each mode's SDC read back at SS and FF and the LEF and pin table compared with 1.0's; never rebuilds a level |
| `make handoff-selftest` | gives each of the hand-off's checks one faulty input, which it must fail |

`.ci/run` installs what CI needs and runs `make test`.

## Documents

- [Specification](doc/specification.rst): the plan, with the schedule, clocks, floorplan and budgets.
- [Interface](doc/interface.rst): ports, framing, arithmetic, the ring and the register map.
- [Microarchitecture](doc/microarchitecture.rst): tile ports, reset tree and calibration bus.
- [Design review](doc/design_review.rst): the review's failing cases and their fixes.
- [Integration notes](doc/integration.rst): hand-off views and what the block expects.
- [Runs](runs/README.rst): the table of runs and their records; [ECO 1](runs/eco1.rst) is the record of release 1.1.
