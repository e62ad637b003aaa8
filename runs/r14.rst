Release 1.4: spare cells for metal-only changes
===============================================

Release 1.4 lays out 1.3's netlist again in 1.3's outline and pins and adds
planned clusters of spare cells, so that a small functional change can be made
in the metal layers alone. The plan is ``flow/r14/spares.tsv``; the step
``flow/r14/spares.tcl`` places each cluster at the centroid of the cells it
serves after global placement. 1.4 is not yet signed off by a release run
(What stays open), and 1.3 stays the default release.

Spares
------

Two cluster kinds, all RVT, gates dont_touch with inputs on the cluster's own
TIELO net and outputs open, one TIEHI as a constant-one source, and one scan
flop (D tied, no dont_touch, clocked from the logic it serves, SE on
``scan_en``'s net, stitched into the chain ahead of its nearest scan flop).

=====  ====================================================================  =====  =========
Kind   Cells                                                                 Count  Area um2
=====  ====================================================================  =====  =========
logic  SDFHx1, 2 AO22x1, 4 INVx1, 2 NAND2x1, 2 NOR2x1, AND3x1, NOR3x1,      18     1.82
       OAI21x1, AOI22x1, BUFx2, TIELOx1, TIEHIx1
word   SDFHx1, 8 AO22x1, 6 INVx1, 2 NAND2x1, 2 NOR2x1, AND3x1, NOR3x1,      25     2.55
       OAI21x1, BUFx2, TIELOx1, TIEHIx1
=====  ====================================================================  =====  =========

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
==================  =====  ============================================================================

Before and after
----------------

From tile-r13-signoff-5 and top-r13-signoff-5 (1.3) and tile-r14-signoff-2 and
top-r14-signoff-2 (1.4).

============================  ==============  ==============  ==============  ==============
Figure                        Tile 1.3        Tile 1.4        Top 1.3         Top 1.4
============================  ==============  ==============  ==============  ==============
placed cells                  26,806          26,936          20,821          21,471
cell area um2                 4,465.1         4,471.8         2,603.4         2,662.0
utilization (sign-off)        58.67%          58.75%          n/a             n/a
power mW                      12.971          12.972          167.45          167.64
clock / reg / comb mW         2.33/6.27/4.38  2.34/6.28/4.35  2.94/4.04/4.81  3.03/4.04/4.91
setup SS func ps              +8.6            +12.1           +40.1           +21.4
hold FF func / shift ps       +6.1 / +4.1     +8.9 / +6.9     +15.1 / +13.1   +15.1 / +13.1
clock slew TT ps              50.8            52.1            36.2            28.9
port spread ps                26.7            33.1            26.3            11.3
IR drop                       0.45%           0.46%           1.67%           1.64%
wire length um                200,159         200,526         180,718         183,700
mutants                       93.3%           93.3%           96.7%           100%
============================  ==============  ==============  ==============  ==============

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

What stays open
---------------

- The release run of 1.4 (one ``make signoff RELEASE=1.4
  SIGNOFF_FLAGS=--release`` in a clean clone) has not passed. Its first pass
  (rel-r14-1) rebuilt every layout, but the sign-offs found no bench; the fix
  is commit 6997f2c, and the second pass was stopped at its start for want
  of time. CI has not been run on 1.4's commits, and the 1.4 hand-off has not
  been made.
- The Specification's section on spare cells (spare-reach-1) landed after
  this record; runs/r14.rst does not yet give its figures, and its script
  was not seen to fail on a bad plan.
- The top's setup is +21.4 ps against 1.3's +40.1 ps; the worst path runs
  from ``cand_start`` into a strip's region register, after the routed ECO's
  hold buffers. Not traced further.
- The bench case covers lane 9, bank 0 only; the tile's mutants figure is
  unchanged.
