Release 1.2: power recovery with unit clock gates
=================================================

Release 1.1 clocks every register of a busy tile on every edge, and those that
keep a value do it through a load-enable mux: the 2,016 bank registers, the
calibration registers and the processing elements' east sums and column-0
neutrals. Release 1.2 puts unit clock gates below the tile's root gate on
those registers, and on the request registers of the top's calibration bus
stages, at the same clock, function, outline and pins. The power report of
1.1 and the estimate of each gate's saving came first
(`Release 1.2 power: unit clock gates`, runs/r12_power.rst).

The change
----------

``eco/r12_rtl.patch`` applies after ECO 1's patches to the copy of the sources
in ``build/r12/src`` (``make r12-src``), so ``rtl/`` stays at 1.0 and both
earlier releases still rebuild to their released DEFs. Every gate is a
``puw_clock_gate`` with ``scan_en`` as its test enable, and its enable is its
registers' whole 1.1 load condition, the synchronous reset included. A
register that loads every cycle keeps its clock.

=========================================  =====  =========  =====================================
Group                                      Gates  Registers  Enable
=========================================  =====  =========  =====================================
store data, a gate per bank and slot       24     1,968      reset, or a write of that slot
store valid bits, a gate per bank          2      48         reset, or a write into that bank
calibration registers, a gate each         34     734        reset, or a stored write that hits it
error counters                             2      32         reset, or a non-zero increment
east sums of the 12 processing elements    12     336        reset, or ``close_q``
neutrals of the column-0 elements          4      84         reset, or ``neu_load``
tile                                       78     3,202      of 6,240 registers
calibration bus stage requests (top)       6      294        ``load``
=========================================  =====  =========  =====================================

The valid bits keep their slot select and first-slot clear in D and share a
gate per bank, since a gate for each slot would clock two registers.

Runs
----

Each row names a run of this release. Timing is sign-off's, setup at SS and
hold at FF, in ps.

======================  =====  ============================================  ===================================================
Run                     Level  What                                          Result
======================  =====  ============================================  ===================================================
r12-fn-1                both   design and bench checks on the 1.2 RTL        passed, the locked 1.1 bench unchanged
r12-eq-1, r12-eq-3      both   equivalence with 1.1, and its self-test       passed; the self-test fails as it must
r12-tile-1              tile   first layout                                  its floorplan sized a smaller die from the fewer
                                                                             cells (core 35.100 x 217.350 um), against the
                                                                             rule that 1.2 keeps 1.1's outline
tile-r12-signoff-1      tile   whole sign-off of r12-tile-1                  every check passed but record (no row yet):
                                                                             13.01 mW, setup +18.4, hold +7.5; superseded
r12-top-1               top    layout on r12-tile-1's views                  its sign-off was stopped once the tile's outline
                                                                             was found wrong
r12-tile-2              tile   kept die and pins (``TILE_KEEP_DEF``)         LEF equal to 1.1's line for line
tile-r12-signoff-2      tile   whole sign-off, ``--record``                  SIGNOFF PASS, 12.74 mW
r12-checks-tile-2       tile   own checks                                    all passed but the floorplan check's utilization
                                                                             band (53.1% against 56 to 66%); with the kept
                                                                             die it now holds the die and the upper bound
r12-top-2               top    layout on r12-tile-2's views                  closed, but its pins were placed afresh
top-r12-signoff-1       top    whole sign-off, ``--record``                  stopped: hand-off 1.2 (handoff-1.2-1) showed the
                                                                             top's pin table differing from 1.1's
r12-top-3               top    kept pins (``TOP_KEEP_DEF``)                  pins equal to 1.0's and 1.1's
top-r12-signoff-2       top    whole sign-off, ``--record``                  SIGNOFF PASS, block 166.0 mW, but the top's own
                                                                             cells drew 13.15 mW against 1.1's 12.73 mW
handoff-1.2-2           top    hand-off views and read-back                  LEF and pin table equal to 1.1's; read-back
                                                                             passed in both modes at SS and FF
r12-tile-3              tile   unit gate cell, three layouts side by side    see "The top's own power" below; ICGx3 (SLVT)
                                                                             adopted
r12-top-4               top    on r12-tile-3's views                         8,375 hold buffers (r12-top-3: 12,534; 1.1:
                                                                             9,315)
tile-r12-signoff-3      tile   whole sign-off of r12-tile-3, ``--record``    SIGNOFF PASS, 12.71 mW
top-r12-signoff-3       top    whole sign-off of r12-top-4, ``--record``     SIGNOFF PASS, block 164.36 mW, own cells 11.89 mW
top-eco1-frozen-2       top    1.1 top's frozen check from 1.0's database    6 of 6, all figures zero (finding e)
======================  =====  ============================================  ===================================================

The tile and block power goals were met at the first layout in the kept
outline. The top's own cells, which must not grow for the block's goal to
hold, needed a second attempt (below).

The top's own power
-------------------

top-r12-signoff-2 met the block goal by far, but the top's own cells drew
13.15 mW, 0.41 mW over 1.1. The bus stage gates saved what the report
predicted, and hold buffers took it back and more: 12,534 of them (4.36 mW)
against 1.1's 9,315 (3.29 mW), nearly all on the strips' input registers.
The cause is the tile's clock. Its unit gates (the kit's ``ICGx1`` of
``puw_clock_gate``) add a stage to the gated registers' insertion, the tree
builder delays the other registers to match, and the tile's insertion rose
from 208 to 249 ps at SS (own clock tree check). The top balances its own
registers to the tiles' arrival, so its strips were clocked later, and the
candidates' minimum input delay then needed more hold buffers.

We sized the unit gates in the tile's tree step (``TILE_UNIT_GATE``, the same
swap that the root gate already had) and laid the tile out three times side
by side (r12-tile-3):

=====================  =====================  ==========================================
Unit gate              Tree latency at CTS    Result
=====================  =====================  ==========================================
ICGx1, RVT (the kit's  242 to 262 ps          r12-tile-2, as signed off in
wrapper)                                      tile-r12-signoff-2
ICGx1, SLVT            230 to 261 ps          closed, no gain in insertion
ICGx2, SLVT            212 to 240 ps          setup -1.2 ps left at ``scan_in[2]`` by the
                                              routed ECO stage, rejected
ICGx3, SLVT            220 to 246 ps          closed at +4.3 ps, adopted
=====================  =====================  ==========================================

With ICGx3 the tile's insertion at SS is 231.6 ps (own check), and the top on
its views (r12-top-4) needs 8,375 hold buffers, fewer than 1.1.

Release run (tile-r12-signoff-4, top-r12-signoff-4)
---------------------------------------------------

One ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 CHECK_THREADS=2``
in a clean clone of commit ``1812bac``, with ``build/`` linked to an empty
folder, ran from 15:33 to 16:32 UTC and ended::

    SIGNOFF PASS puw_tile-r12: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS puw_top-r12: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    all parts passed

The record check passed at both levels against the rows of
tile-r12-signoff-3 and top-r12-signoff-3, and every figure above came out
the same. The same run rebuilt 1.0 and 1.1 first. ``r12-check-earlier``
found their final DEFs equal to the released sums: the 1.0 tile
``510f857a…`` and top ``41e25cda…``, the 1.1 tile ``d36feda7…``, and the 1.1
top, now 1.0's DEF byte for byte, ``41e25cda…``. The 1.2 DEFs equal those of
the working checkout (tile ``a18be260…``, top ``a4c7d6cf…``). Every own check
passed, and so did the equivalence of 1.2 with 1.1 and its self-test. The
lock check is not applicable in a clone, whose lock folder is not beside it;
``signoff lock`` passes in the working checkout. ``make handoff
handoff-selftest`` in the same clone (handoff-1.2-4) gave the figures of
handoff-1.2-3, the LEF and pin table equal to 1.0's and 1.1's, and 5 of 5
self-test failures. ``runs/r12_release_excerpt.txt`` holds the lines of the
run's logs.

``.ci/run`` passed in a fresh clone of commit ``15251ea`` with an empty HOME
in 13 min 19 s (ci-1.2), with the lock, design and bench checks of both 1.2
configurations among its function runs. A first attempt in a folder that
still held the files of a stopped CI run failed there (sign-off refuses an
output folder with files it did not write) and is not counted.

The release run was repeated on a newly installed machine with the same tool
versions (tile-r12-signoff-5 and top-r12-signoff-5, ``make signoff
RELEASE=1.2`` in a clean clone of ``33813bb`` after its 1.3 release run).
Both levels passed with the same figures and every own check passed.

Power before and after
----------------------

Sign-off's workload power at TT over the locked window. The 1.1 figures are
tile-eco1-signoff-2 and top-eco1-signoff-1 (the same as their repeats,
tile-eco1-signoff-3 and top-eco1-signoff-2), the 1.2 figures
tile-r12-signoff-3 and top-r12-signoff-3. ``scripts/power_breakdown.py RUN
--before RUN`` made the group and unit tables.

=====================  =========  =========  ==========  =====================  =====================
Group (mW)             Tile 1.1   Tile 1.2   Change      Top's own cells 1.1    Top's own cells 1.2
=====================  =========  =========  ==========  =====================  =====================
clock tree and gates   3.531      2.226      -1.306      3.082                  2.994
registers              9.852      6.278      -3.574      4.467                  4.030
combinational          4.562      4.202      -0.360      5.185                  4.869
total                  17.946     12.706     -5.240      12.734                 11.892
=====================  =========  =========  ==========  =====================  =====================

Leakage is inside the groups: 0.027 and 0.038 mW in the tile, 0.035 and
0.037 mW in the top's own cells. The block draws 164.36 mW against 228.08 mW
(-27.9%), of which the twelve tiles 152.47 mW. The goals were at most
15.25 mW for the tile and 195.8 mW for the block.

=======================  ======  =====  ======  =====================  ======  =====  ======
Tile unit (mW)           1.1     1.2    Change  Top unit (mW)          1.1     1.2    Change
=======================  ======  =====  ======  =====================  ======  =====  ======
lane and input register  0.373   0.358  -0.015  strips                 5.336   5.473  +0.136
store bank 0             1.410   0.443  -0.967  collectors             3.458   2.972  -0.486
store bank 1             1.394   0.266  -1.129  calibration bus        0.724   0.320  -0.403
grid                     8.265   7.466  -0.799  ring and bridges       0.091   0.091  -0.000
weight unit              1.749   1.720  -0.029  clock tree             3.082   2.994  -0.089
calibration              1.147   0.150  -0.997  others                 0.043   0.044  +0.001
control                  0.075   0.079  +0.003
clock tree               3.531   2.226  -1.306
=======================  ======  =====  ======  =====================  ======  =====  ======

The script charges logic without a hierarchy name to the nearest register,
so the top's strips and collectors hold the hold buffers on their inputs:
8,375 buffers draw 3.02 mW in 1.2 against 9,315 and 3.29 mW in 1.1. Shared
store write logic is charged to bank 0.

Idle power (own check, ``check-power-tile`` and ``check-power-top``) stays
far inside its bar of 15%: the tile alone 0.8% (0.4% in 1.1), the block 3.5%
of its own estimate of full load, which is smaller now.

Each fix, estimated and measured
--------------------------------

The estimate is the power report's (by hold share). The measured saving of a
unit is its change in sign-off's power between the two runs, with the tree's
change given once, since the tree's cells are not charged to units.

============================  =========  ========  =========================================
Fix                           Estimate   Measured  Note
============================  =========  ========  =========================================
store, both banks             3.302      2.096     plus most of the tree's change
calibration and counters      1.107      0.997
east sums and neutrals        0.577      0.799     grid; logic beside them shrank too
tree of the tile              (in the    1.306     the leaf shares of the estimate
                              above)
tile total                    4.986      5.240
calibration bus (top)         0.550      0.403     hold buffers moved too (see above)
============================  =========  ========  =========================================

The estimate assumed the kit's ICGx1 gate; 1.2 uses ICGx3 (SLVT) for the
tile's unit gates, which the measured figures include.

Other targets before and after
------------------------------

Sign-off figures of tile-eco1-signoff-2 and top-eco1-signoff-1 against
tile-r12-signoff-3 and top-r12-signoff-3; "own" marks the project's own checks
(``make run-checks-r12-tile``, ``run-checks-r12-top`` on the same layouts).
Timing in ps.

==========================================  ==================  ==================  ==================  ==================
Target                                      Tile 1.1            Tile 1.2            Top 1.1             Top 1.2
==========================================  ==================  ==================  ==================  ==================
setup at SS, func                           +7.5                +4.2                +13.5               +33.9
hold at FF, func / shift                    +10.1 / +8.1        +8.8 / +6.8         +15.0 / +13.1       +15.1 / +13.1
setup at SS, shift (100 MHz)                +5294.1             +5285.8             +255.7              +365.9
port register spread (sign-off)             27.7                23.0                19.0                20.4
clock skew (sign-off)                       34.3                38.2                35.7                40.2
clock slew at TT, limit 60                  52.4                55.5                30.1                29.6
static IR drop                              0.54%               0.41%               1.78%               1.37%
insertion at SS (own)                       208.2               231.6               n/a                 n/a
SLVT share of cells (own)                   6.1%                7.9%                5.9%                7.6%
cells placed                                31,117              26,181              21,667              20,215
logic cells in all levels                   n/a                 n/a                 348,936             291,259
cell area (um2)                             4,824.6             4,399.9             2,742.5             2,573.4
utilization (sign-off)                      57.6%               52.6%               85.2%               85.1%
die (um2)                                   8,767.9             8,767.9             129,103.1           129,103.1
mutants (control)                           90% (95%)           93.3% (100%)        96.7% (95%)         96.7% (95%)
scan chains (own)                           1,560/1,561/        4 x 1,560           52 pass             52 pass
                                            1,560/1,559
flat timing, SS setup / FF hold (own)       n/a                 n/a                 +6.6 / +11.5        +29.2 / +8.9
==========================================  ==================  ==================  ==================  ==================

Every other target is met as in 1.1: region interval 12 and latency 32 cycles
(bench), coverage 100% of lines and branches, slice registers within 1 um of
their sites (0.000 um), the four-state reset at both levels, no DRC, LVS or
antenna violation, and the die areas, which are the locked goals. The tile's
utilization fell from 57.6% to 52.6% in the same die, because the gates
replace 3,202 hold multiplexers and the tile is not padded; the die was sized
at 58% for 1.0's cells. The cell count of the whole block falls for the same
reason, from 348,936 to 291,259 logic cells in all levels. The tile's setup
slack at SS is the smallest of the project, +4.2 ps on ``scan_in`` paths
into the first flop of a chain.

What was not run, and weaknesses
--------------------------------

- ``make signoff RELEASE=1.1`` and ``RELEASE=1.0`` were not run for this
  release. The release run of 1.2 rebuilt both earlier releases' final DEFs
  and checked their sums (``r12-check-earlier``), and the 1.1 top's frozen
  check passed from 1.0's database (top-eco1-frozen-2). The 1.1 top's
  frozen start changed with it, so a 1.1 release run would now read that
  database.
- The locked bench leaves top mutant 24 alive, a lost first-slot clear of one
  bank's charged valid bits in one tile (Verification, Surviving mutants of
  1.2). The equivalence proof shows the 1.2 RTL itself is exact there.
- The power estimate and the sign-off power have no calibration access or
  error inside the workload window, so the calibration and counter gates are
  off throughout it; a workload with accesses saves less.
- The tile's setup slack is +4.2 ps at SS, against +7.5 ps in 1.1.
- The tile's clock slew at TT is 55.5 ps against a limit of 60 ps.
- Read-back at the typical corner was not run.
