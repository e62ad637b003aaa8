Release 1.6: ECO 3 in metal on 1.5's top
=========================================

Release 1.6 mends three faults of 1.5 in its crossing, reset and constraint
logic (Design review, Review of release 1.6). A ring reset that fell just
before the ring edge that launches an access could load the request
registers with fields of two accesses, a compute reset could change the held
answer while the ring half took it, and ``scan_en`` was timed in no mode.
The RTL change is ``eco/r16_rtl.patch`` on 1.5's copy of the sources. Both
RTL faults are at the top, so 1.6's tile is 1.5's, copied with the MD5 of
every file, and the top's change is made in the metal and via layers alone
on 1.5's final top with two of 1.4's spares.

The change in gates
-------------------

In 1.5's top netlist the node's launch is the AND4 ``_10693_``, whose input
C carries the ring reset synchronizer's output. ECO 3 moves that input to a
copy of ``ring_tree_rst_n_q`` (``net3438``).

The held answer (``u_bridge_compute.error_q``, ``rdata_q[31:0]``) keeps its
value while the output of the AOI21 ``_10332_`` is high, which computed NOT
(unmapped AND change OR NOT ``reset_n_q``): the refusal without its reset
term, and the reset. ``spare_bridge_and3x1_0`` forms the refusal, unmapped
AND change AND ``reset_n_q``, and drives the AOI21's A1 and B, so the gate
gives NOT refusal. The acknowledge toggle read the same output to clear in
reset, so ``spare_bridge_nor2x1_0`` gives its keep term the reset back
(acknowledge AND ``reset_n_q`` on the AO32 ``_12290_``'s B1). The first try
used the AND3 alone, which the sign-off's equivalence check refused on
``u_bridge_compute.acknowledge_q`` (top-r16-signoff-1, stopped). Before that
the script had expected the clear term as an AO32, as a synthesis of 1.5's
RTL makes it; the laid-out netlist, synthesized for 1.2, has the AOI21, and
the script stopped on it (r16-top-2).

Timed in shift, ``lane_rst_n_q[0]``'s SE sat on the ``scan_en`` port's own
net, with no buffer ahead of it, and missed hold by 59.1 ps at SS
(r16-shift-1). ECO 3 moves it to the tree net of its nearest scan flop
(``net2112``, 1.674 um away), so the port drives one buffer.

The derivations are in ``flow/r16/top_change.tcl``. ``make r16-record``:

::

  ECO 3 top: _10693_/C = net3438, ring_tree_rst_n_q in place of the synchronizer
  ECO 3 top: _10332_ = NOT spare_bridge_and3x1_0, the refusal with reset_n_q, for the held answer's clear
  ECO 3 top: _12290_/B1 = spare_bridge_nor2x1_0, the acknowledge AND reset_n_q
  ECO 3 top: lane_rst_n_q\[0\]$_DFF_P_/SE = net2112, the net of u_cal_bus.u_stage\[0\].u_core.wake_q\[0\]$_DFFE_PP_/SE 1.674 um away
  Metal change: 14 nets with new pins: _02831_, _02984_, _05489_, _05492_, _05493_, _06243_, _07833_, scan_en, net2112, net2718, net3438, spare_bridge_low, eco3_refused, eco3_acknowledge_kept
  Metal change: 107794 cells, all in their places

Scan enable in shift
--------------------

The shift mode now leaves ``scan_en`` free at both levels and times it with
its budget on ``clk``. The tile meets it (tile-r16-signoff-1). At the top,
chain 51's 285 flops run on ``ring_clk``, and three attempts to time
``scan_en`` into their selects failed, each on a scratch configuration of
the 1.6 top:

==============  =================================================  ==================================================
Run             Constraint                                         Result
==============  =================================================  ==================================================
r16-shift-1     a bound of one shift period (10 ns) from           sign-off's sdc check: set_max_delay of 10 ns
                ``scan_en`` into ``ring_clk``                      against the specification's 0.891 ns; found the
                                                                   hold miss of 59.1 ps at ``lane_rst_n_q[0]``
r16-shift-3     the crossings' 891 ps bound alone                  285 endpoints miss setup by up to 4,822.6 ps
                                                                   at SS, since the bound counts the 4 ns budget
r16-shift-2     a second budget on ``ring_clk``, the two cross     every shift slack met (setup +250.9 ps at SS,
                copies left out by false paths                     hold +1.3 ps at FF), but sign-off's constrained
                                                                   check refuses the clk copy without a bound
==============  =================================================  ==================================================

The released shift constraints hold those 285 selects at 1, as 1.5 held the
whole port, and the miss is listed in ``signoff/pending`` and the README.
With the selects held, the crossings of the shift mode are searched as in
the functional mode, and the top's configuration lists them for both modes,
with the request word, which chain 51 shifts, of the scheme other in shift.

The top's flow holds ``scan_en`` at 1 in its shift hold repair, as the shift
constraints did when the earlier layouts were made. repro-1, a clean build of
the working tree after that change, made the twelve earlier DEFs again to
``eco/r16_earlier.md5``.

Runs
----

==========================  ===========================================================  ==================================================
Run                         What                                                         Result
==========================  ===========================================================  ==================================================
reset-edge-1                the four-state bench on 1.5's and 1.6's sources               1.5 fails case 1 at 3 of 9 phases and case 2 at
                                                                                         2 of 8; 1.6 passes both at every phase
r16-top-1 to r16-top-5      ECO 3 on the top: the reset sync's tie cell matched its       the fifth is the released change
                            name, then the held answer's gate, then the scan_en pin
                            and the acknowledge's keep term were added
top-r16-signoff-1           whole sign-off of r16-top-4, stopped                         equiv: ``acknowledge_q`` differs; sdc: 10 ns bound
r16-shift-1 to r16-shift-3  scratch timing of the top's shift mode                        above
repro-1                     clean build of 1.0 to 1.6 after the flow change              twelve earlier DEFs to their sums
top-r16-signoff-2           whole sign-off of the 1.6 top, without a record              29 passed; levels and record failed, since the
                                                                                         1.6 tile had no run of its own yet
r16-checks-tile-1           own checks of the 1.6 tile                                   pass
changed-paths-r16-1         ``make r16-changed-paths``                                   below
handoff-1.6-1               ``make handoff RELEASE=1.6``                                 LEF and pin table equal 1.5's, read-back 3,021 of
                                                                                         3,021 registers clocked in both modes
tile-r16-signoff-1          whole sign-off of the tile with ``--record``                 FAIL: frozen (its start is the final layout
                                                                                         itself) and the nets-rerouted goal, which a copy
                                                                                         cannot measure; both were taken out of the tile's
                                                                                         configuration
tile-r16-signoff-2          the same, with ``--record``                                  ``SIGNOFF PASS puw_tile-r16``, 27 passed
top-r16-signoff-3           whole sign-off of the top with ``--record``                  ``SIGNOFF PASS puw_top-r16``, 30 passed
r16-checks-top-1            own checks of the top on r16-top-4                           stopped with top-r16-signoff-1
r16-checks-top-2            own checks of the 1.6 top                                    pass
==========================  ===========================================================  ==================================================

Before and after
----------------

From tile-r15-signoff-2 and top-r15-signoff-1 (1.5) and tile-r16-signoff-2
and top-r16-signoff-3 (1.6), but for the changed paths (changed-paths-r16-1,
one corner a session) and the own rows.

============================  ==============  ==============  ==============  ==============
Figure                        Tile 1.5        Tile 1.6        Top 1.5         Top 1.6
============================  ==============  ==============  ==============  ==============
placed cells                  26,936          26,936          21,471          21,471
spares used / left            2 / 127         2 / 127         1 / 293         3 / 291
power mW                      12.832          12.832          165.98          165.98
timed endpoints               25,304          31,629          n/a             19,664
setup SS func ps              +12.1           +12.1           +21.4           +18.9
setup SS shift ps             +5,268.2        +4,566.5        +313.9          +250.9
hold FF func / shift ps       +8.9 / +6.9     +8.9 / +6.9     +15.1 / +13.1   +15.1 / +1.3
launch gate, setup SS ps      n/a             n/a             +5,162.6        +5,163.2
held answer's clear, SS ps    n/a             n/a             +313.6          +250.6
nets routed again             5               0               5               14
DRC (deck, router)            0, 0            0, 0            0, 0            0, 0
mutants                       93.3%           93.3%           100%            100%
SLVT share (own)              9.3%            9.3%            8.8%            8.8%
============================  ==============  ==============  ==============  ==============

The tile's shift figures now hold the paths from ``scan_en``: 6,325 more
endpoints, the worst setup from ``scan_en`` into a slope register's select,
and hold unchanged. The top's shift hold at FF is the path from ``scan_en``
into ``u_lane[0].u_strip.slot_q[2]``'s select, +1.3 ps, which sign-off met
and the flat check reads at +1.2 ps. The top's functional setup at SS fell
from +21.4 to +18.9 ps on a path from ``cand_start[3]`` that ECO 3 does not
touch; the hand-off's read-back gives +21.3 ps for it in both releases, so
the move is in sign-off's choice of the mean clock arrival that the port
budget counts from, which was not traced further. The changed paths' hold
margins are +154.5 ps (launch gate) and +165.0 ps (clear) at SS and +66.7
and +71.3 ps at FF.

Spares
------

The top used ``spare_bridge_and3x1_0`` and ``spare_bridge_nor2x1_0`` of the
bridge cluster, which keeps 4 INVx1, 2 NAND2x1, 1 NOR2x1, 2 AO22x1 and the
rest of its mix, and ring's ``spare_ring_invx1_0`` stays in use from 1.5.
Every other spare is tied and open as 1.4 left it (own spare check,
r16-checks-top-2: 294 spares in 14 clusters, 3 used, 152 items).

Mask layers
-----------

The own layer compare of 1.5's and 1.6's GDS (r16-checks-top-2): the tile
changes no layer, and the block changes M2 to M5 and V1 to V4 alone, so a
chip on 1.4's base layers with 1.5's M6 and above takes 1.6 by four metal
and four via masks.

Own checks
----------

On both 1.6 levels (r16-checks-tile-1, r16-checks-top-2): scan shift through
every chain, four-state reset, SLVT 9.3% and 8.8%, idle power 0.8% of the
tile and 3.5% of the block (5.80 of 167.43 mW), floorplan, spares, bumps,
mask layers and flat timing across the hierarchy: +15.0 ps (registers) and
+18.3 ps (ports) at SS, hold +8.9 / +16.8 ps at FF, shift hold +6.9 ps on
registers and +1.2 ps from ``scan_en``, which the flat session times into
the tiles' selects too.

Release run
-----------

rel-r16-2 is one ``make signoff RELEASE=1.6 SIGNOFF_FLAGS=--release
SIGNOFF_CORES=7 CHECK_THREADS=2`` in a clean clone of ``d5eba61`` with
build/ linked to an empty folder, from 09:27 to 10:39 UTC, with nothing else
on the machine. It rebuilt 1.0 from RTL, ECO 1, 1.2, 1.3, 1.4 and 1.5,
matched the twelve earlier final DEFs to ``eco/r16_earlier.md5`` (twelve of
twelve), made the 1.6 DEFs of the working checkout again (top ``5dc867d9``,
tile ``edf3211c``), and judged both 1.6 levels with the release bars:

- ``SIGNOFF PASS puw_tile-r16: 27 passed; not applicable: lock, frozen,
  macros, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS puw_top-r16: 30 passed; not applicable: lock, antenna,
  rebuilt, faults``

The 1.2 proofs and their self-test, the bench of resets at a clock edge (1.5
fails both cases, 1.6 passes both), the own checks and the bumps of both
levels passed: "all parts passed". rel-r16-1 was the same target on the
commit before, stopped after a few seconds to take in the crossing
constraints' corrected reasons. The excerpt is ``r16_release_excerpt.txt``.
1.6 is the default release from the commit that follows.

ci-1.6-1 is ``.ci/run`` in a fresh clone of ``e3716ab``, the commit that
makes 1.6 the default, with an empty HOME and nothing else on the machine,
from 10:52 to 11:10 UTC: it passed in 1,069 s, with 1.0's and 1.6's function
checks in full, the bench of resets at a clock edge and its self-test on
1.5, and lock, design and bench of ECO 1 and 1.2 to 1.5.

What stays open
---------------

- No mode times ``scan_en`` into chain 51's 285 selects (Scan enable in
  shift, and ``signoff/pending``).
- The top's shift hold from ``scan_en`` has 1.3 ps of margin at FF, at the
  strip flops next to the port.
- The four-state bench's window is assumed (40 ps before, 20 ps after an
  edge), a change at the edge itself is not modelled, and its mixed-fields
  check is reached only by hand with the crossing registers resolved at
  random (Verification, Release 1.6).
- A word multiplexer on the weight unit's output still cannot be made in
  metal alone (Specification, Spare cells).
