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

## Status

- **RTL freeze** at commit `3346e2f`. Since then an RTL change needs a reason
  from a report, a review or a failing test; none has been made.
- **puw_tile**: signed off: `SIGNOFF PASS puw_tile` on the current tile
  (tile-signoff-6, [runs/tile_signoff_6.rst](runs/tile_signoff_6.rst)).
- **puw_top**: signed off: `SIGNOFF PASS puw_top` on the current top with the
  tiles' views and GDS (top-signoff-2, [runs/top_signoff_2.rst](runs/top_signoff_2.rst)).
  Flat timing across the hierarchy (own) passes from register to register.
- Open items stand in [signoff/pending](signoff/pending), each with its figure
  and reason.

Figures below name the run that made them; the runs are listed in
[runs/README.rst](runs/README.rst).

## Targets and results

Sign-off figures are from the whole `signoff run` of each level
(tile-signoff-6, top-signoff-2); "own" marks the project's own scripts
(`make checks-final-tile`, `make checks-top`), run on the same layouts.

| Target (specification) | Tile (`puw_tile`) | Top (`puw_top`) |
|---|---|---|
| Compute clock 891 ps, setup at SS with OCV | +18.5 ps | +7.6 ps |
| Hold at FF (func / shift) | +10.2 / +8.2 ps | +8.1 / +8.1 ps |
| Scan shift at 100 MHz | met (shift mode, sign-off) | met (shift mode, sign-off) |
| Port registers within 45 ps of the mean arrival | 28 ps (sign-off), 33 ps at SS (own) | 14.5 ps (sign-off) |
| Clock slew at TT at most 60 ps | 52.4 ps | 29.1 ps |
| Static IR drop, 3% shared 1% tile / 2% top | 0.54% | 1.77% |
| Tile utilization 58% | 57.6% (sign-off), 56.9% logic only (own) | n/a |
| Outline 2:1 rectangle | 38.070 x 230.310 um | 508.140 x 254.070 um (129,103 um2) |
| Top channels at most 12 um | n/a | 2.538 um |
| Routing layers: tile M1-M5, top M1-M7, M8-M9 power | M2-M5 (sign-off routing) | M2-M7, power on M8-M9 |
| SLVT at most 28% of cells (own) | 6.0% | 6.0% of 392,148 cells, tiles included |
| Idle power at most 15% of full load, TT (own) | 0.4% | not measured (pending) |
| Region interval 12 cycles, latency at most 38 | 12, 32 cycles (bench) | 12, 32 cycles (bench) |
| Slice placement within 1 um of site (own, CI) | 3,112 registers, 0.000 um | n/a |
| About 348,000 cells | 31,086 placed a tile | 354,292 logic cells in all levels (sign-off); 392,148 cells in the flat netlist with tree and hold buffers (own); 19,116 placed in the top |
| DRC, LVS, antennas | 0 violations | 0 violations |
| Coverage, mutants | 100% lines and branches, 93% mutants | 100% lines and branches, 93% mutants |
| Scan chains (own shift simulation) | 4 chains of 1,559 to 1,560 | 52 chains pass |
| Flat timing across the hierarchy (own) | n/a | registers: SS +9.1 ps, FF +11.7 ps; port paths not judged (pending) |
| Reset, four-state (own) | pass | pass |

The outline for the limits: the tile at 58% utilization measures 38.070 by
230.310 um (8,768 um2), which gives a top die of 508.140 by 254.070 um, a 2:1
rectangle of 129,103 um2 (Specification, Floorplan).

## Building

The repository needs the machine's installed tools: the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys, KLayout, and the sign-off command `signoff`, which judges every level.
Make `build/` a link to a folder outside the checkout (for example under
/var/cache) before the first run.

| Command | What it does |
|---|---|
| `make test` | the CI suite: model tests, sign-off's function checks on both levels, the tile's flow through placement with its floorplan checks and equivalence, and the early constraint checks of both levels |
| `make signoff` | rebuilds both levels from RTL to GDS and runs the sign-off command and the project's own checks on each |
| `make bench` | the twelve testbench runs in Verilator |
| `make final-tile`, `make final-top` | one level to GDS |
| `make views-tile`, `make views-top` | LEF and Liberty of a level, one session a corner |
| `make checks-final-tile`, `make checks-top` | the project's own checks on the routed levels |
| `make eco-top` | the routed ECO stage, by hand; not in the chain to GDS (Tools notes, Routed ECO) |
| `make handoff` | the integrator's views of the routed top in `build/handoff`, with each mode's SDC read back at SS and FF; never rebuilds a level |
| `make handoff-selftest` | gives each of the hand-off's checks one faulty input, which it must fail |

`make signoff` ends with a failure while the top's idle power stays unmeasured
(its check says so; see signoff/pending).

`.ci/run` installs what CI needs and runs `make test`.

## Documents

- [Specification](doc/specification.rst): the plan, with the schedule, clocks, floorplan and budgets.
- [Interface](doc/interface.rst): ports, framing, arithmetic, the ring and the register map.
- [Microarchitecture](doc/microarchitecture.rst): tile ports, reset tree and calibration bus.
- [Design review](doc/design_review.rst): the review's failing cases and their fixes.
- [Integration notes](doc/integration.rst): hand-off views and what the block expects.
- [Runs](runs/README.rst): the table of runs and their records.
