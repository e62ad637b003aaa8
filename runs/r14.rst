Release 1.4: spare cells for metal-only changes
===============================================

Release 1.4 lays out 1.3's netlist again in 1.3's outline and pins and adds
planned clusters of spare cells, so that a small functional change can be made
in the metal layers alone. The plan is ``flow/r14/spares.tsv``; the step
``flow/r14/spares.tcl`` places each cluster at the centroid of the cells it
serves after global placement. 1.4 is signed off by one release run in a
clean clone (Release run), and is the default release.

Spares
------

Two cluster kinds, all RVT, gates dont_touch with inputs on the cluster's own
TIELO net and outputs open, one TIEHI as a constant-one source, and one scan
flop (D tied, no dont_touch, clocked from the logic it serves, SE on
``scan_en``'s net, stitched into the chain ahead of its nearest scan flop).

=====  =====================================================  =====  =========
Kind   Cells                                                  Count  Area um2
=====  =====================================================  =====  =========
logic  SDFHx1, 2 AO22x1, 4 INVx1, 2 NAND2x1, 2 NOR2x1,        18     1.82
       AND3x1, NOR3x1, OAI21x1, AOI22x1, BUFx2, TIELOx1,
       TIEHIx1
word   SDFHx1, 8 AO22x1, 6 INVx1, 2 NAND2x1, 2 NOR2x1,        25     2.55
       AND3x1, NOR3x1, OAI21x1, BUFx2, TIELOx1, TIEHIx1
=====  =====================================================  =====  =========

The tile has six clusters (input, control and store load conditions,
calibration control, calibration slopes, calibration read-back, weight unit's
output), 129 cells and 13.1 um2. The top has fourteen (six word clusters in
the north strip by the collectors and bus stages, six logic clusters in the
south strip, one by the ring node on ``ring_clk`` and one by the compute half
of the bridge), 294 cells and 29.9 um2. The own spare check (``make
r14-check-spares-tile``, ``-top``) finds every cluster with the plan's count
by type, its ties, open outputs, clock and chain link on the final DEFs of
r14-tile-2 and r14-top-2, and fails on a removed spare, a moved tie and an
unplanned spare.

Runs
----

==================  =====  ============================================================================
Run                 Level  Result
==================  =====  ============================================================================
r14-tile-1          tile   spares spliced after their nearest flop; routed 58.6% own
tile-r14-signoff-1  tile   27 checks pass, only record fails (no row yet); 12.98 mW, setup +5.5 ps,
                           hold +8.7 / +6.7 ps
r14-top-1           top    5 of 14 spare flops left off their chains: a link passes a placement buffer,
                           so the splice after a flop moved nothing (own spare and scan checks fail)
top-r14-signoff-1   top    levels fails (the tile was rebuilt during the run) and record; 168.06 mW,
                           setup +3.5 ps
r14-tile-2          tile   splice ahead of the nearest flop on the net feeding its SI; the slope
                           cluster anchored on the slope registers (its clock gates move in the tree)
tile-r14-signoff-2  tile   SIGNOFF PASS with ``--record``
r14-top-2           top    all 14 spare flops on chains, 52 chains traced port to port
top-r14-signoff-2   top    SIGNOFF PASS with ``--record``
bench-r14-1         both   the store's first-slot case in the gaps run: top mutant 24 caught
metal-trial-1       tile   metal-only trial on a copy of r14-tile-2: frozen, drc, lvs pass
rel-r14-1           both   release pass in a clean clone of 8028533: every layout rebuilt, eight earlier
                           DEFs to their sums, both 1.4 DEFs equal to the working ones; both sign-offs
                           failed at once, since no target built the patched sources
spare-reach-1       both   each cluster's slack and reach on 1.3's layouts (Specification, Spare cells)
r14-checks-tile-1   tile   own checks on r14-tile-2: all pass, self-tests 8 of 8 (3 of the spare check)
r14-checks-top-1    top    own checks on r14-top-2: all pass (scan, reset, SLVT 8.8%, flat timing, idle
                           3.4%, spares), self-tests 5 of 5 (3 of the spare check)
ci-1.4-1            both   ``.ci/run`` in a fresh clone of 3530427 with an empty HOME: pass in 1,168 s,
                           1.4's function checks in full (top mutants 1,029 s, only control 91 survives)
rel-r14-2           both   the release run in a clean clone of 3530427: eight earlier DEFs to their sums,
                           both 1.4 DEFs again, tile-r14-signoff-3 and top-r14-signoff-3 SIGNOFF PASS
                           with the release bars, every own check passing
ci-1.4-2            both   ``.ci/run`` in a fresh clone of ff14797 (1.4 the default): pass in 1,017 s
handoff-1.4-1       top    ``make handoff RELEASE=1.4`` in that clone: LEF and pin table equal to 1.3's
                           line for line, self-test 10 of 10, read-back at SS, TT and FF with 3,021 of
                           3,021 registers clocked
==================  =====  ============================================================================

Before and after
----------------

From tile-r13-signoff-5 and top-r13-signoff-5 (1.3) and tile-r14-signoff-2 and
top-r14-signoff-2 (1.4), but for the global route row, which is the router's
last count in the global-route log of each level's build (r13-tile-1,
r13-top-hold-2, r14-tile-2, r14-top-2), and the SLVT row, from the own checks.

============================  ==============  ==============  ==============  ==============
Figure                        Tile 1.3        Tile 1.4        Top 1.3         Top 1.4
============================  ==============  ==============  ==============  ==============
placed cells                  26,806          26,936          20,821          21,471
cell area um2                 4,465.1         4,471.8         2,603.4         2,662.0
utilization (sign-off)        58.67%          58.75%          n/a             n/a
power mW                      12.971          12.972          167.45          167.64
clock / reg / comb mW         2.33/6.27/4.38  2.34/6.28/4.35  2.94/4.04/4.81  3.03/4.04/4.91
setup SS func ps              +8.6            +12.1           +40.1           +21.4
setup SS shift ps             +5,246.7        +5,268.2        +295.4          +312.6
hold FF func / shift ps       +6.1 / +4.1     +8.9 / +6.9     +15.1 / +13.1   +15.1 / +13.1
clock slew TT ps              50.8            52.1            36.2            28.9
port spread ps                26.7            33.1            26.3            11.3
IR drop                       0.45%           0.46%           1.67%           1.64%
wire length um                200,159         200,526         180,718         183,700
vias                          291,402         292,838         153,332         156,877
global route, tracks over     546, all free   443, all free   2, all free     8, all free
derated capacity
clock insertion SS ps         215.3           213.9           382.8           410.0
clock skew ps                 54.2            52.2            43.9            21.6
leakage mW                    0.048           0.048           0.044           0.030
spare cells                   0               129             0               294
spare area um2                0               13.1            0               29.9
SLVT share (own)              9.3%            9.3%            9.0%            8.8%
mutants                       93.3%           93.3%           96.7%           100%
============================  ==============  ==============  ==============  ==============

Spares by type, in a tile (three logic and three word clusters) and at the
top (eight logic and six word), from the own spare check (r14-checks-tile-1,
r14-checks-top-1):

=========  ====  ===
Type       Tile  Top
=========  ====  ===
SDFHx1     6     14
AO22x1     30    64
INVx1      30    68
NAND2x1    12    28
NOR2x1     12    28
AND3x1     6     14
NOR3x1     6     14
OAI21x1    6     14
AOI22x1    3     8
BUFx2      6     14
TIELOx1    6     14
TIEHIx1    6     14
all        129   294
=========  ====  ===

The top's own checks (r14-checks-top-1): flat timing across the hierarchy
+15.0 ps (registers) and +19.1 ps (ports) at SS, hold at FF +8.9 / +16.9 ps,
shift hold +6.9 ps (1.3: +29.0 / +40.2, +6.0 / +15.8, +4.0); idle power
5.82 of 170.06 mW, 3.4%.

The goals hold: tile 12.972 of 13.09 mW, block 167.64 of 169.3 mW, the 1.3
outlines. The own checks on r14-tile-2 pass (scan shift 1560/1563/1563/1560,
reset, SLVT 9.3%, idle 0.8%, floorplan, clock tree, spares, self-test 8 of 8).

Metal-only trial
----------------

``make r14-trial`` copies the final tile (DEF MD5
5a1393679f2c53c7a81eba8a723dfa5c, the one tile-r14-signoff-2 judged), makes
``u_weight.out_data[19]`` load the AND of its data and its load term through
``spare_weight_out_nand2x1_1`` and ``spare_weight_out_invx1_1``, and routes the
five touched nets incrementally, with no placement step and no fill touched.
It needed one tie net (``spare_weight_out_low``) and held every other wire: 0
of 28,547 other nets were routed again, and the supply wiring is unchanged.
Routing took 1.4 s, the report 4.6 s and the GDS 8.4 s. The sign-off command's
frozen check (base layers, pins, outline, ports), DRC and LVS passed
(``SIGNOFF PARTIAL puw_tile-r14-trial``, 442 s), and frozen fails on a copy
with one fill cell moved by a site. The change is not released, and equiv was
not run on it.

The top's setup margin
----------------------

The top's worst setup path at SS in top-r14-signoff-2 runs from the input
``cand_start[3]`` into ``u_lane[3].u_strip.region_q[0]`` (+21.4 ps); the own
flat timing gives the same end (+19.1 ps, r14-checks-top-1). In 1.3 that
path held six hold buffers, two between the port and its AND3 and four
after the AO32 that feeds the register. In 1.4 it holds eight, three and
five: the three with the highest numbers (``hold30807``, ``hold30808``,
``hold31034``) come from the routed ECO stage's hold repair, and the eight
add about 205 ps at SS. The path meets hold at FF with room (it is not among
the top's worst hold paths), so the extra buffers are the repair's margin,
spent where the port's minimum input delay is short. The cause of the
difference in the repair was not traced further; the 1.4 layout was not run
again for it, since setup is met.

Release run
-----------

rel-r14-2 is one ``make signoff RELEASE=1.4 SIGNOFF_FLAGS=--release
SIGNOFF_CORES=7 CHECK_THREADS=2`` in a clean clone of ``3530427`` with
build/ linked to an empty folder, 15:09 to 16:23 UTC. It rebuilt 1.0 from
RTL, ECO 1, 1.2, 1.3 and 1.4 and checked the eight earlier final DEFs
against ``eco/r14_earlier.md5`` (eight of eight). The 1.4 DEFs came out as
the working checkout's (tile ``5a1393679f2c53c7a81eba8a723dfa5c``, top
``04f7af6afd097ef93e037335d4a29c7d``), so the figures of tile-r14-signoff-3
and top-r14-signoff-3 are those of the ``--record`` runs -2:

- ``SIGNOFF PASS puw_tile-r14: 27 passed; not applicable: lock, frozen,
  macros, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS puw_top-r14: 29 passed; not applicable: lock, frozen,
  antenna, rebuilt, faults``, with the mutants check at 100% (30 of 30) and
  the top's mutant 24 caught

The own checks passed on both levels (scan shift, reset, SLVT, idle power,
clock tree, floorplan, flat timing, bumps, spares and their self-tests), as
did the proof of 1.2 against 1.1. The excerpt is ``runs/r14_release_excerpt.txt``
(generated from the run's ``build/parts`` logs by grep, as its header says).

handoff-1.4-1 is ``make handoff RELEASE=1.4`` in the same clone (15:49 to
15:52 UTC, beside the top's sign-off, which it only reads). The abstract's
153,374 lines and the pin table's 1,940 equal 1.3's, and the compare's
self-test passes 10 cases, among them a pin moved one M5 track (0.048 um)
along the south edge and one M4 track along the west edge, both failed as
they must. Each mode's SDC reads back at SS, TT and FF with 3,021 of 3,021
registers clocked (Integration notes, What changed in 1.4).

ci-1.4-1 is ``.ci/run`` in a fresh clone of ``3530427`` with an empty HOME:
it passed in 1,168 s, with 1.4's function checks in full (lock, design,
bench, coverage, mutants) at both levels; the top's mutants check took
1,029 s, and only control mutant 91 survived it. ci-1.4-2 repeated it on
``ff14797``, which makes 1.4 the default release: pass in 1,017 s.

What stays open
---------------

- The top's setup is +21.4 ps against 1.3's +40.1 ps (The top's setup
  margin).
- A word multiplexer on the weight unit's output, ECO 1's change, cannot be
  made again in metal alone: the ``weight_out`` cluster holds 8 AO22, where
  ECO 1 needed 14, and the path has +52.7 ps, of which an AO22 takes 32.8
  (Specification, Spare cells).
- The bench case covers lane 9 and bank 0 only; the tile's mutants figure is
  unchanged (survivors 4 and 18, as 1.3).
- The spare-reach measurement (``make spare-reach``) is a measurement, not a
  check; it was not run on a faulty plan.
- Equivalence of the trial's change was not run: the trial is not released.
