Release 1.0: one ``make signoff`` from a clean clone (tile-signoff-8, top-signoff-4)
====================================================================================

The release run. A fresh clone of commit ``bd4d0bc``, with ``build/`` linked to
an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 CHECK_THREADS=2

It rebuilt both levels from the RTL to GDS (synthesis, placement, tree,
global and detailed routing, the routed ECO stage, the final stage and the
views), ran the sign-off command with the release bars on each level, and ran
every own check on the same layouts. It started at 01:41 UTC and ended at
03:30 UTC on 15 cores; the top's DRC deck took 75 of those minutes. Every part
passed. The verdict lines::

  SIGNOFF PASS puw_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS puw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  all parts passed

``signoff_release_excerpt.txt`` holds every check's line, the figures that
each run recorded and the own checks' lines, copied from the run's logs.

The lock check was not applicable in the clone, since the specification's lock
does not stand beside it. In the working checkout, on the same commit, ``signoff
run --only lock`` passed at both levels (2 of 2 items each) and ``signoff
lock`` gave ``LOCK PASS``. The ``record`` check compared every recorded figure
with ``runs/signoff.csv`` and passed (20 items on the tile, 21 on the top);
the top's rows of that file were renewed with ``--record`` on the same layout
in the earlier attempt below, since the command refuses ``--record`` together
with ``--release``.

The layout is the one of top-route-14: the top's final DEF has the same
MD5 (``41e25cda``) as that run's, and the ECO stage took the same three
rounds (below).

Timing at sign-off
------------------

Worst slack in ps, by mode and corner (SS 0.63 V 100 C, TT 0.70 V 25 C,
FF 0.77 V 0 C), on sign-off's own extraction:

=====  =====  ========  ========  ========  =======  =======  =======
Level  Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  =====  ========  ========  ========  =======  =======  =======
tile   func   +18.5     +51.3     +64.5     +23.3    +19.8    +10.2
tile   shift  +5294     +5400     +5455     +21.3    +17.8    +8.2
top    func   +13.5     +169.5    +234.3    +37.5    +24.3    +15.0
top    shift  +255.7    +440.2    +543.3    +35.5    +22.3    +13.1
=====  =====  ========  ========  ========  =======  =======  =======

The level's figures that the command records are setup +18.5 / +13.5 ps and
hold +8.2 / +13.1 ps (tile / top). Port skew 27.7 / 19.0 ps (limit 45),
clock slew 52.4 / 30.1 ps (limit 60), static IR drop 0.54% / 1.78% (limits
1% / 2%), workload power 17.93 mW a tile and 227.86 mW for the block at TT.
DRC and LVS found 0 violations on both levels (the deck ran on 36 of 96
windows of the tile and 266 of 1,326 of the top); coverage 100% of lines and
branches, mutants caught 93.3% (control 95%) at both levels. Cells: 31,086
placed in a tile, 21,667 placed in the top, 354,888 logic cells over all
levels. Die areas 8,767.9 um2 and 129,103 um2 meet the goals (at most 8,768
and 129,104 um2).

Own checks
----------

All passed in the same run (``make run-checks-final-tile``,
``make run-checks-top``):

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
scan shift, tile            4 chains, 1,560, 1,560, 1,560 and 1,559 flops
scan shift, top             52 chains through both netlists
four-state reset            RTL 221 checks, tile netlist 201, top netlist 221; 0 unknown
SLVT share                  tile 6.0% of 31,086 cells; all levels 5.8% of 394,699
insertion delay and skew    tile at SS 208.2 ps mean, 38.4 ps skew, port registers
                            within 32.6 ps (limit 45); TT 29.6 ps, FF 25.1 ps skew
slice placement             3,112 scripted registers, 0.000 um from their sites after
                            detailed placement and on the routed tile
idle power, tile            0.4% of full load
idle power, block           2.6%: 6.00 of 230.61 mW (top's own cells 5.10 of 13.20 mW,
                            twelve tiles 0.90 of 217.41 mW), annotation 100%
flat timing, func           SS setup: registers +18.0 ps, ports +12.5 ps (cand_start[6]);
                            FF hold: registers +11.5 ps, ports +15.0 ps (ring_in_data[4])
flat timing, shift          SS setup +255.7 ps, FF hold +9.5 ps
bump sources                the configuration's feed points match the M9 straps
bad inputs                  tile 5 of 5 and top 2 of 2 failed as they must
==========================  ==================================================================

Correlation of the flow with sign-off
-------------------------------------

The routed ECO stage times each level on an OpenRCX extraction of its own
database. Its last figures against sign-off's, functional mode, in ps:

=====  =====  ===============  ========  ==========
Level  Check  ECO stage        Sign-off  Difference
=====  =====  ===============  ========  ==========
tile   setup  +18.0 (round 1)  +18.5     -0.5
tile   hold   +10.2 (round 1)  +10.2     0.0
top    setup  +12.5 (round 3)  +13.5     -1.0
top    hold   +15.0 (round 3)  +15.0     0.0
=====  =====  ===============  ========  ==========

The tile met its margins and passed through unchanged. The top repaired in
rounds 1 (2,261 nets routed again) and 2 (24 nets), and met its margins
(setup 3 ps, hold 15 ps) in round 3. Of the 528 held scan nets, 526 kept
their wires and 2 were routed again on M6 and M7 after a resize, within the
held-wire check's allowance. The figures from before the extraction was aligned, up to 37 ps apart, are
in the ECO stage's record (Correlation).

Hand-off (handoff-release)
--------------------------

``make handoff`` and ``make handoff-selftest`` then ran in the same clone on
these layouts. The read-back of the stand-alone SDC with the hand-off netlist
and SPEF, 3,007 of 3,007 registers clocked and no unconstrained endpoint in
each case:

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   slow    +17.9 ps   +37.5 ps
func   fast    +231.0 ps  +15.0 ps
shift  slow    +255.7 ps  +35.5 ps
shift  fast    +543.3 ps  +13.1 ps
=====  ======  =========  ========

The self-test gave each of the five hand-off checks a faulty input, and all
five failed as they must.

CI
--

``.ci/run`` ran on commit ``bd4d0bc`` in a fresh clone with an empty HOME and
ended with exit status 0 (``make test``: model tests, sign-off's function
checks on both levels, the tile to placement with its floorplan checks and
equivalence, the early checks of both levels).

Earlier attempt (tile-signoff-7, top-signoff-3)
-----------------------------------------------

The same command on commit ``3beb827``, first with ``--release --record``,
stopped at once at both levels: the command refuses the two flags together.
The top's record was then renewed by partial runs with ``--record`` on that
layout (the rows now in ``runs/signoff.csv``), and the whole target ran again
with ``--release``. The tile passed (``SIGNOFF PASS puw_tile``, tile-signoff-7,
with the same figures as above except mutants at 90%, which the command
samples afresh in each run) and the top's own checks passed; the top's
sign-off (top-signoff-3) had passed every check up to LVS and was in its DRC
deck when the machine was shut down, so it has no verdict. Its build folder
was lost with the machine, and the run above rebuilt everything from the
repository.
