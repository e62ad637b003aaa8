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

STATUS_PLACEHOLDER

## Targets and results

RESULTS_PLACEHOLDER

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

`.ci/run` installs what CI needs and runs `make test`.

## Documents

- [Specification](doc/specification.rst): the plan, with the schedule, clocks, floorplan and budgets.
- [Interface](doc/interface.rst): ports, framing, arithmetic, the ring and the register map.
- [Microarchitecture](doc/microarchitecture.rst): tile ports, reset tree and calibration bus.
- [Design review](doc/design_review.rst): the review's failing cases and their fixes.
- [Integration notes](doc/integration.rst): hand-off views and what the block expects.
- [Runs](runs/README.rst): the table of runs and their records.
