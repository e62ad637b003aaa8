ECO 1: a full weight of 256 (eco1-tile-1, eco1-top-1)
=====================================================

Release 1.0 clamps the weight at 255, so a neutral that the calibration rates as
wholly from the hard scatter leaves one LSB low. ECO 1 changes the clamp to 256
(Interface, Weighting, steps 5 and 6) on the released layouts. The frozen RTL,
constraints and flow are untouched and still rebuild 1.0. The change is a patch
in ``eco/`` that make applies to a copy of the sources, and a scripted stage on
the tile that the 1.0 sign-off judged.

Where the change lands
----------------------

The RTL keeps the 8-bit ``weight_q`` and its clamp to 255, and adds one register,
``u_weight.weight_full_q``, set when ``W >> 4`` is above 255. In stage 5 the
output's pT bits take the word's pT where that register is set. This puts the
whole change on the last two stages and outside stage 3, whose
``slope_pt_q`` to ``product_pt_q`` path is the tile's worst at sign-off.

Before editing, we read the paths into both stages on the 1.0 database
(``make eco1-paths``, on the flow's OpenRCX extraction, functional mode). The
register that the new logic feeds had this much slack:

==============================  ============  ===========  =======================
Endpoints                       1.0 setup SS  1.0 hold FF  Budget of the new logic
==============================  ============  ===========  =======================
``weight_q`` (stage 4)          +36.4         +54.4        a gate beside the clamp
``out_data[13:0]`` (stage 5)    +39.6         +72.4        one 2:1 select
``out_data[47:14]``             +202.6        +37.7        untouched
``product_*_q`` (stage 3)       +18.0         +35.4        untouched
==============================  ============  ===========  =======================

The clamp's overflow term exists in the netlist only as a net that equals it
where the weight is not negative. ``eco/eco1_find_nets.py`` finds such nets by
simulating the 64-cell cone from ``product_log_q`` and ``product_pt_q`` to
``weight_q`` with 4,096 random vectors against the RTL's arithmetic. It found
the overflow ``_08897_``, the sign's complement ``_08896_`` and both polarities of
the synchronous reset among the clamp's own nets.

The edit
--------

``eco/tile_eco1.tcl`` starts from ``build/tile/final/puw_tile.odb``, the
database behind the DEF that tile-signoff-8 judged (MD5 ``510f857a…``;
``make eco1-check-base`` holds both 1.0 DEFs to their released sums). It adds
31 cells by hand and routes 67 nets again:

=========================  ==========================  =====  =================================
Cell                       Master                      Count  Function
=========================  ==========================  =====  =================================
``weight_full_q``          SDFHx2_ASAP7_75t_L          1      full weight, scanned
``eco1_full_gate``         AND3x1_ASAP7_75t_L          1      overflow, not negative, reset
``eco1_select_gate``       NOR3x2_ASAP7_75t_L          1      full, live and out of reset
``eco1_word_inverter_*``   INVx1_ASAP7_75t_L           14     word pT bits, true polarity
``eco1_out_select_*``      AO22x1_ASAP7_75t_SL         14     word or product into out_data
=========================  ==========================  =====  =================================

Each cell goes into the run of fill nearest the cells it connects to (the select
of each output bit next to its register). Only the 53 fill cells under the new
cells are removed, and 50 new fill cells close the gaps, so no other cell moves.
The new register is clocked from the nearest leaf of the tree
(``clknet_leaf_92``, 65 sinks before) and joins chain 1 just ahead of its nearest
scan register, ``log_word_q[40]``. Its scan enable comes from ``net243``, the
enable buffer near it with the fewest sinks (14). Only nets whose pins changed
were routed again, with no router violation. The routed ECO stage's round then
found both margins met (setup 0 ps, hold 5 ps) and passed the database on
unchanged, and the final stage and the three views followed as for 1.0.

The top keeps release 1.0's netlist, placement, tree and wires. Its GDS is
merged again with the ECO tile, and its DEF carries one comment line that names
the tile inside it. The frozen check refuses a final DEF whose bytes equal its
start's, and with that line it compares the two layouts, which it finds equal.

Before and after
----------------

The figures are sign-off's (``signoff run --only`` without the function and deck
checks: eco1-tile-check-1 and eco1-top-check-1), against tile-signoff-8 and
top-signoff-4. Timing is in ps, setup at SS and hold at FF.

============================  ===============  ===============  ===============  ===============
Figure                        Tile 1.0         Tile ECO 1       Top 1.0          Top ECO 1
============================  ===============  ===============  ===============  ===============
Cells added / resized         n/a              31 / 0           n/a              0 / 0
Cells moved / removed         n/a              0 / 0            n/a              0 / 0
Nets routed again             n/a              70 of 32,817     n/a              0
Placed cells                  31,086           31,117           21,667           21,667
Registers                     6,239            6,240            2,995            2,995
Cell area (um2)               4,821.4          4,824.6          2,742.5          2,742.5
Utilization                   57.59%           57.63%           85.19%           85.19%
Setup, functional             +18.5            +7.5             +13.5            +13.5
Hold, functional              +10.2            +10.1            +15.0            +15.0
Setup, shift                  +5294.1          +5294.1          +255.7           +255.7
Hold, shift                   +8.2             +8.1             +13.1            +13.1
Port registers within         27.7             27.7             19.0             19.0
Clock slew at TT              52.4             52.4             30.1             30.1
Wire length (um)              222,562          223,040          188,772          188,772
============================  ===============  ===============  ===============  ===============

The tile's worst setup path is now ``weight_word_q[0]`` through the multiplier
to ``out_data[13]``: the select adds 27 ps after the product's last gate, and
the path that had +39.6 ps reads +6.6 ps on the flow's extraction. The new
register's own paths have +32.5 ps of setup and +68.1 ps of hold. In shift mode
the weight unit's worst hold at FF is +38.2 ps into ``out_data[13:0]`` and the
tile's is unchanged at +8.2 ps; the new scan link holds +66.1 ps. None of the
67 touched nets has a slew, capacitance or fanout miss in either mode
(``build/eco1/paths/after_*_electrical.rpt`` is empty). The largest slew on them
is 176 ps at SS, on a word bit that feeds the multiplier, as it was in 1.0.

Scan chains
-----------

The tile's chains are now 1,560, 1,561, 1,560 and 1,559 flops long. Chain 1 has
one more inversion, since the new register, like every scan register of the
kit, shifts out of its inverting output. The top's chains through the tiles grow
with it, and the hand-off's chain list follows from the netlists.

Function checks
---------------

The bench patch gives the bench's reference model the new rule and folds the
ceiling's directed cases into existing runs (Verification, ECO 1). On the
patched copy the tile's function checks passed with 100% of lines and
branches and 93.3% of mutants (control 95%), the top's with 100% and 96.7%
(control 95%); the 1.0 bench fails on the patched RTL in eight of its twelve
runs, and the patched bench fails on the 1.0 RTL (eco1-function-tile,
eco1-function-top). Every survivor of these runs and of tile-eco1-signoff-1
has a test or a written argument in Verification.

Whole runs and own checks
-------------------------

tile-eco1-signoff-1 is a whole sign-off run of the ECO tile with ``--record``:
``SIGNOFF PASS puw_tile-eco1: 28 passed; not applicable: macros, antenna,
rebuilt, levels, faults, record``. It read setup +7.5 ps at SS and hold
+8.1 ps at FF, 17.95 mW on the workload (1.0: 17.93 mW), 0.54% static drop,
no DRC violation, and 90% of mutants (control 95%).

The project's own checks on the ECO layouts (``make run-checks-eco1-tile``,
``run-checks-eco1-top``) all passed:

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
scan shift, tile            4 chains of 1,560, 1,561, 1,560 and 1,559 flops
scan shift, top             52 chains, the twelve tiles' chain 1 at 1,561
four-state reset            patched RTL, ECO tile netlist and ECO top netlist
SLVT share                  6.1% of 31,117 (tile), 5.9% of 395,071 (all levels)
idle power, tile            0.4% (0.063 of 15.80 mW)
idle power, block           2.6% (6.00 of 230.84 mW; the top's own cells 5.10 of
                            13.20 mW, the tiles 0.90 of 217.64 mW)
flat timing                 functional SS setup +6.6 ps on registers (the tile's
                            ``out_data[13]``) and +12.5 ps on ports, FF hold +11.5 and
                            +15.0 ps; shift SS setup +255.7 ps, FF hold +9.5 ps
slice placement             the 3,112 scripted registers 0.000 um from their sites
tile clock tree, bumps      passed, as for 1.0
bad inputs                  the tile's 5 and the top's 2 each failed, as they must
==========================  ===========================================================

Release run (tile-eco1-signoff-2, top-eco1-signoff-1)
-----------------------------------------------------

One ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 CHECK_THREADS=2``
in a fresh clone of commit ``23d0949``, with ``build/`` linked to an empty
folder, from 08:04 to 09:36 UTC, and ``make handoff`` and ``make handoff-selftest``
followed in the same clone (handoff-1.1). It rebuilt release 1.0 from RTL to GDS
first: the final DEFs came out with 1.0's MD5 sums (``510f857a…`` for the
tile, ``41e25cda…`` for the top; ``eco1-check-base`` passed). The ECO tile's
edit then reproduced this record's database byte for byte (MD5 ``1802e3d0…``
after the edit, ``d36feda7…`` for the final DEF).

::

    SIGNOFF PASS puw_tile-eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS puw_top-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    all parts passed

The lock check is not applicable in a clone, where the specification's lock is
not beside it; in the working checkout ``signoff lock`` gave LOCK PASS. The
record check passed at both levels against the rows that the ``--record`` runs
above wrote. Every own check passed in the same run, with the figures given
above.

The top read setup +13.5 ps at SS and hold +15.0 ps at FF in functional mode,
+255.7 ps and +13.1 ps in shift mode, as 1.0 did; its frozen check found no
cell added, moved or resized and no net routed again. The workload draws
228.08 mW (1.0: 227.86 mW), of which the twelve tiles 215.35 mW, and the static
drop is 1.78% (12.4 mV). Mutants: 90% at the tile (control 95%) and 96.7% at
the top (control 95%), with 100% of lines and branches at both; the survivors
are answered in Verification. All levels together hold 348,936 logic cells.
``runs/eco1_release_excerpt.txt`` holds the runs' verdict lines.

The hand-off of 1.1 (handoff-1.1) read both modes' SDC back at SS and FF with
3,007 of 3,007 registers clocked, setup and hold as for 1.0 (functional slow
+17.9 and +37.5 ps, fast +231.0 and +15.0 ps; shift slow +255.7 and +35.5 ps,
fast +543.3 and +13.1 ps). ``make handoff-compare`` found the top LEF and pin
table equal to 1.0's, and ``make handoff-selftest`` failed on all five bad
inputs, as it must.

Repeat on a replacement machine (tile-eco1-signoff-3, top-eco1-signoff-2)
--------------------------------------------------------------------------

The machine of the release run was replaced, and nothing it had built
survived. The same ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7
CHECK_THREADS=2`` ran again in a fresh clone of commit ``db5f652``, the last
commit of this record, with ``build/`` linked to an empty folder, from 10:47 to
11:31 UTC on 23 December. ``make handoff`` and ``make handoff-selftest``
followed in the same clone (handoff-1.1-2). Every part passed, with both
verdicts as above (28 and 30 passed). The final DEFs were the same as before:
1.0's tile ``510f857a…`` and top ``41e25cda…``, and the ECO tile
``d36feda7…``. Every figure above came out the same: setup, hold, power,
mutants and their survivors, the own checks, the hand-off read-back and its
comparison with 1.0. ``.ci/run`` passed on the same commit in another fresh
clone with an empty ``HOME`` (ci-1.1, 13 min 34 s). The excerpt is
``runs/eco1_repeat_excerpt.txt``.

What was not run, and weaknesses
--------------------------------

The typical-corner read-back of the hand-off SDC, as for 1.0. A repair round
of the routed ECO stage on the ECO tile was not needed and not tried; the stage
fails rather than repair the ECO tile, because its repair replaces all fill.

The tile's setup margin at SS fell from +18.5 ps to +7.5 ps, all of it on the
output select, and is now the block's smallest. The top's DEF differs from its
start only by the comment line above, which its database, GDS and netlist do
not carry. Sign-off draws its mutants afresh in each run. In the release run
the tile's survivors were 4, 9 and 14 and control survivor 109, and the top's
10 and control survivor 90, each answered in Verification. In
eco1-function-tile the root clock gate's test enable inverted (9) counted as
caught only because the run ran past the time limit. A clock gate held open
changes power alone, which the block's idle power check cannot see against
its 15% bar for a single gate (Verification, ECO 1). The bench still has no case of a refusal behind an unanswered access,
of the counters' wrap, or of a counter read in the cycle of an event.
