Release 1.5: ECO 2 in metal on 1.4's spares
============================================

Release 1.5 changes two outcomes at the interface (Interface, Register map
and Register ring): a read of an address in a tile's range that holds no
register is answered with zero data and no error, and the ring node moves
from 0x50 to 0x52. Both are made in the metal and via layers alone on 1.4's
final layouts, with 1.4's spares (Specification, Release 1.5). The RTL, model
and bench changes are patches in ``eco/`` applied after 1.4's; ``rtl/`` and
``tb/`` are unchanged.

The change in gates
-------------------

In 1.4's tile netlist the calibration answer's error flag
(``u_cal.cal_rsp_error``) takes, through two inverters, an AO32 of two
products that share the live request: the write term of the two counters,
and the NOR of every register hit. 1.5 refuses writes alone, and the first
product already holds the write condition, so the whole term takes it:
error' = error * write. The ECO wires ``spare_cal_read_invx1_0`` to the
flag's old D net (``net2018``) and ``spare_cal_read_nor2x1_0`` to its output
and to the buffered QN of ``u_cal.write_q`` (``net808``), and the NOR2 drives
the flag's D. At the top the node executes a frame when byte 0 in stage 8 of
its line equals its address, an AND tree over the stage's eight bits in
which bit 1 (register ``u_ring_node.data_q[57]``) enters as its QN through a
buffer. 0x50 and 0x52 differ in that bit alone, so ``spare_ring_invx1_0``
inverts that one input of the AND5 ``_10686_``. The derivations, found by
query from the netlists of 1.4, are in ``flow/r15/tile_change.tcl`` and
``flow/r15/top_change.tcl``.

The stage (``make r15-tile``, ``make r15-top``) copies each level's final
1.4 database and states its DEF's MD5 (tile
5a1393679f2c53c7a81eba8a723dfa5c, top 04f7af6afd097ef93e037335d4a29c7d),
edits the connections, and routes the touched nets in one incremental
session of global and detailed routing, with no placement, fill or repair
step; the router may bridge an antenna in metal but add no cell. It then
extracts the layout as sign-off does and writes the final report, GDS and
views. ``make r15-record`` writes each level's record:

::

   Metal change: 5 nets with new pins: eco2_answer_error, eco2_answer_error_low, net2018, net808, spare_cal_read_low
   Held wires: 0 of 28547 other nets routed again
   Metal change: 3 nets with new pins: eco2_node_address_bit1, net2308, spare_ring_low
   Held wires: 2 of 23525 other nets routed again: _00575_, _07842_
   Router violations: 0
   Antenna net violations: 0

Runs
----

==========================  =====  ============================================================================
Run                         Level  Result
==========================  =====  ============================================================================
eco2-tile-1                 tile   NOR3 spare on the AO32's shared term (complements of request, reset and
                                   write): the reset's complement came off the far end of its buffer tree and
                                   ran 100 um to the AO32, and the flag's setup slack fell from +282.7 to
                                   -223.3 ps at WC; not signed off
eco2-tile-2                 tile   INVx1 and NOR2x1 spares at the flag's D, beside the cal_read cluster: 5
                                   nets touched, 0 other nets routed again, no DRC or antenna fault, route 2.8 s
eco2-top-1                  top    stopped at once: the bit's register name went to glob with its brackets,
                                   and matched nothing
eco2-top-2                  top    INVx1 spare on the compare's bit 1: 3 nets touched, 2 other nets routed
                                   again, no DRC or antenna fault, route 3.5 s
eco2-repeat-1               both   both stages again from the start copy: the same DEFs (tile
                                   edf3211c619660854cd9a33e3ecf4d8a, top 323cd85479a0b82fd00b3e8999533ef8)
model-r15-1                 both   the model's tests: 41 pass on 1.5's copy (13 of them fail on 1.4's model),
                                   17 on ``model/``
bench-r15-1                 both   ``function-r15-tile`` and ``-top``: lock, design, bench, coverage and
                                   mutants pass (633 s and 1,128 s)
bench-one-patch-1           both   the 1.5 bench on 1.4's sources with one RTL patch (see below): each fails
                                   in the other change's cases alone
tile-r15-signoff-1          tile   every check passes but record, which has no row yet
changed-paths-1             both   slack of the changed paths in 1.4 and 1.5 (see below)
r15-checks-tile-1           tile   own checks on eco2-tile-2: all pass
tile-r15-signoff-2          tile   ``SIGNOFF PASS puw_tile-r15`` with ``--record`` (1,535 s)
r15-checks-top-1            top    own checks on eco2-top-2 with the 1.5 tile: all pass
top-r15-signoff-1           top    ``SIGNOFF PASS puw_top-r15`` with ``--record`` (3,285 s): 165.98 mW, 5 nets
                                   routed again, frozen base layers, placement, clock tree and pins
rel-r15-1                   both   the release run in a clean clone of 3d071f7, stopped by hand after the tile's
                                   flow: two judges remade the patched copies' stamp side by side, and the
                                   model's tests failed on the race (``mv: cannot stat build/r15/src.stamp.next``)
tile-r15-signoff-3          tile   in rel-r15-2: ``SIGNOFF PASS puw_tile-r15`` with the release bars
top-r15-signoff-2           top    in rel-r15-2: ``SIGNOFF PASS puw_top-r15`` with the release bars
rel-r15-2                   both   the release run in a clean clone of 7f206cd: ten earlier DEFs to their sums,
                                   both 1.5 DEFs again, both levels SIGNOFF PASS, every own check passing;
                                   failed in one part, the 1.2 proofs' self-test (see Release run)
r12-eq-r15-1                both   ``make r12-equivalence-all`` alone in that clone: pass in 38 s
ci-1.5-1                    both   ``.ci/run`` in a fresh clone of 74f7e94 with an empty HOME: pass in 1,523 s
handoff-1.5-1               top    ``make handoff RELEASE=1.5`` in the working checkout: LEF (153,374 lines)
                                   and pin table (1,940) equal to 1.4's, self-test 10 of 10, read-back at SS,
                                   TT and FF with 3,021 of 3,021 registers clocked (244 s)
==========================  =====  ============================================================================

The bench on one RTL patch
--------------------------

``make r15-bench-one-patch`` runs the 1.5 bench with the top's
configuration on two copies of 1.4's sources, each with the 1.5 model and
bench and one of the two RTL patches, and passes only if each copy fails in
the other change's cases alone (bench-one-patch-1):

- 1.4 with the node patch alone: 133 failing cases in 4 runs (ring 29,
  compute_reset 20, idle_reset 42, ring_reset 42), every one an unmapped
  case: both ends of every gap in tiles 0 and 11, after each reset and as
  the first access after one, the three reads of the error list and the
  bus-stage reads of 0x0FF. No counter, select or node case failed.
- 1.4 with the tile patch alone: 64 failing cases in 12 runs, every one a
  node case (0x52 executed, 0x50 forwarded, and each as the first access
  after a reset). The seven other one-bit flips of 0x52 pass, as they must.

The lists are ``build/r15/checks/bench_node_only.txt`` and
``bench_tile_only.txt``.

Before and after
----------------

From tile-r14-signoff-2 and top-r14-signoff-2 (1.4) and tile-r15-signoff-2
and top-r15-signoff-1 (1.5), but for the changed paths (changed-paths-1,
``make r15-changed-paths``, one corner a session) and the spare and SLVT
rows (own checks).

============================  ==============  ==============  ==============  ==============
Figure                        Tile 1.4        Tile 1.5        Top 1.4         Top 1.5
============================  ==============  ==============  ==============  ==============
placed cells                  26,936          26,936          21,471          21,471
cell area um2                 4,471.8         4,471.8         2,662.0         2,662.0
spares used / left            0 / 129         2 / 127         0 / 294         1 / 293
power mW                      12.972          12.832          167.64          165.98
clock / reg / comb mW         2.34/6.28/4.35  2.34/6.25/4.25  3.03/4.04/4.91  3.03/4.05/4.92
setup SS func ps              +12.1           +12.1           +21.4           +21.4
setup SS shift ps             +5,268.2        +5,268.2        +312.6          +313.9
hold FF func / shift ps       +8.9 / +6.9     +8.9 / +6.9     +15.1 / +13.1   +15.1 / +13.1
changed path, setup SS ps     +282.7          +216.0          +9,038.8        +9,025.4
changed path, hold FF ps      +146.2          +64.9           +80.8           +80.8
wire length um                200,526         200,546         183,700         183,712
vias                          292,838         292,863         156,877         156,891
nets routed again             n/a             5               n/a             5
DRC (deck, router)            0, 0            0, 0            0, 0            0, 0
antennas (router)             0               0               0               0
mutants                       93.3%           93.3%           100%            100%
SLVT share (own)              9.3%            9.3%            8.8%            8.8%
============================  ==============  ==============  ==============  ==============

The changed path of the tile is the worst path into the error flag's D
(``u_cal.cal_rsp_error``), of the top the worst path through the address
compare's output (``_10686_/Y``), which runs on ``ring_clk`` at 100 MHz. The
top's block power holds the twelve tiles (153.99 mW in 1.5).

Power fell by 0.14 mW in the tile and 1.66 mW in the block, which three
gates on a calibration path and one on the ring cannot explain: the 1.5
bench runs its new cases ahead of the workload, whose window starts at
43,888 ns in place of 42,518 ns at both levels, so the power is taken over other cycles of the same test. This was
not traced further.

Spares
------

The tile used two of cal_read's 25 spares, in each of the twelve tiles, and
the top one of ring's 18. Every other spare is tied and open as 1.4 left it,
in its 1.4 place (``make check-spares-r15-tile``, ``-top``):

::

   spares puw_tile clusters=6 cells=129 plan=129 used=2 outside=0 items=69 failed=0 PASS
   spares puw_top clusters=14 cells=294 plan=294 used=1 outside=0 items=146 failed=0 PASS

The spare check's self-test fails on a removed spare, a moved tie, an
unplanned spare, a spare listed as used but still tied and a used spare's
output cut, at each level (10 of 10).

Mask layers
-----------

``make r15-mask-layers`` compares 1.4's and 1.5's GDS layer by layer at each
level (an XOR of each layer through the hierarchy) and fails if a base layer
changed:

::

   mask layers puw_tile 1.4 to 1.5: 34 layers, 8 changed (8 metal or via, 0 base), hierarchical XOR, 101 s PASS
   mask layers puw_top 1.4 to 1.5: 43 layers, 12 changed (12 metal or via, 0 base), hierarchical XOR, 299 s PASS

The tile changes M2 to M5 and V1 to V4, the block (with the tiles merged)
M2 to M7 and V1 to V6. Its self-test fails on a copy with one diffusion
shape moved by a site, and finds M3 alone on a copy with one M3 shape moved.

Own checks
----------

On both 1.5 levels (r15-checks-tile-1, r15-checks-top-1): scan shift through
every chain (tile 1,560/1,563/1,563/1,560, 52 top chains as 1.4), four-state
reset, SLVT 9.3% and 8.8%, idle power 0.8% of the tile and 3.5% of the block
(5.80 of 167.43 mW), the tile's clock tree (skew 54.7 ps at SS), floorplan
and bumps, and flat timing across the hierarchy: +15.0 ps (registers) and
+19.1 ps (ports) at SS, hold +8.9 / +16.8 ps at FF, shift hold +6.9 ps, as
1.4's.

Release run
-----------

rel-r15-2 is one ``make signoff RELEASE=1.5 SIGNOFF_FLAGS=--release
SIGNOFF_CORES=7 CHECK_THREADS=2`` in a clean clone of ``7f206cd`` with
build/ linked to an empty folder, from 21:50 to 23:38 UTC. It rebuilt
1.0 from RTL, ECO 1, 1.2, 1.3 and 1.4, matched the ten earlier final DEFs to
``eco/r15_earlier.md5`` (ten of ten), made ECO 2 again with the DEFs of the
working checkout (tile ``edf3211c``, top ``323cd854``), and judged both 1.5
levels with the release bars:

- ``SIGNOFF PASS puw_tile-r15: 28 passed; not applicable: lock, macros,
  antenna, rebuilt, levels, faults`` (tile-r15-signoff-3, record 20 of 20)
- ``SIGNOFF PASS puw_top-r15: 30 passed; not applicable: lock, antenna,
  rebuilt, faults`` (top-r15-signoff-2, record 21 of 21), mutants 100%

The model's tests on 1.5's copy (41), the 1.5 bench on one RTL patch (133
unmapped and 64 node cases, each in its own copy alone), the own checks of
both levels and the bumps passed. One part failed: ``r12-equivalence-all``,
the proofs of 1.2 against 1.1, whose proofs all passed but whose self-test
gave no answer (exit 2) on the bad 1.2 netlist where it requires a
found difference (exit 1). The netlist was the one that passes alone
(``ec58aa05``), and the same self-test in the working checkout found the
difference in 47 s; in the release run it shared the machine with both
sign-offs and the top's flow, and the checker's search for a differing trace
ended after 71 s without one. Run alone in the same clone after the run
(r12-eq-r15-1), ``make r12-equivalence-all`` passed in 38 s, the self-test
finding the difference as it must. From ``74f7e94`` the release flow
runs those proofs in turn after the tile's flow. Since the run did not pass
as a whole, ``make signoff`` and ``make handoff`` still default to 1.4; a
release run of 1.5 on that commit is what remains before 1.5 becomes the
default.

ci-1.5-1 is ``.ci/run`` in a fresh clone of ``74f7e94`` with an empty HOME,
from 22:19 to 22:44 UTC (1,523 s), beside the release run and at the lowest
priority from 22:31: it passed, with 1.0's and 1.5's function checks in full
(1.5's top mutants 100%, control survivor 91 as 1.4) and lock, design and
bench of ECO 1, 1.2, 1.3 and 1.4. Its time is over the 20 minutes aimed at,
which a run alone has not yet shown it meets.

What stays open
---------------

- The release run of 1.5 did not pass as a whole (rel-r15-2: the 1.2 proofs'
  self-test gave no answer beside the sign-offs), so 1.4 stays the
  default release until a release run on ``74f7e94`` or later passes.
- CI took 1,523 s beside the release run (ci-1.5-1), over the 20 minutes
  aimed at.

- The top's setup margin is 1.4's, +21.4 ps against 1.3's +40.1 ps (runs,
  Release 1.4).
- The tile's power moved with the bench's workload window, not traced.
- No drawn mutant touches the node's address compare; the one-patch runs
  are what show the node cases work.
- A word multiplexer on the weight unit's output still cannot be made in
  metal alone (Specification, Spare cells).
