Top sign-off, signed off (top-signoff-1 and top-signoff-2)
==========================================================

top-signoff-1
-------------

The first whole ``signoff run signoff/puw_top.toml -j 8`` ran on top-route-6
with the views of tile-route-5, 67 minutes, most of it the DRC deck on 266
windows. Verdict::

  SIGNOFF FAIL puw_top (not signed off): 26 passed; failed: structure,
  crossings, levels, record

- structure: 168 unread inputs, bits 34 to 47 of every charged candidate word,
  which the Interface document marks unused on charged candidates. Listed
  under ``[[allow]]`` with that reason.
- crossings: the ring bridge's crossings had no entry. Listed: the request
  and acknowledge toggles as synchronizers, the bridge's cross-domain reset
  hold as reset, the request and the answer words as qualified data.
- levels: the tile's GDS had no passing sign-off run of its own (tile-signoff-5
  had failed on its configuration's old scan budgets).
- record: no row for the top yet.

Its slack check passed (setup +1.7 ps at SS, hold +14.4 ps at FF), although the
project's own timing of that top read -28.7 ps on the scan outputs.

top-signoff-2
-------------

A whole run with ``--record`` on top-route-9 (views of tile-route-6, after
tile-signoff-6 passed), 66 minutes. Verdict::

  SIGNOFF PASS puw_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

Excerpts::

  PASS  slack        42 of 42 items passed
        note: timed by the project's Liberty views as given, not flat: puw_tile
  PASS  crossings    7 of 7 items passed
  PASS  levels       1 of 1 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
        note: traced to their pins, and not checked inside: puw_tile
  PASS  ir           2 of 2 items passed

==============================  ==================
Figure                          top-signoff-2
==============================  ==================
setup WNS, func, SS             +7.6 ps
setup WNS, shift, SS            +327 ps
hold WNS, func and shift, FF    +8.1 ps
die                             508.140 x 254.070 um
placed cells, top               19,116
logic cells, all levels         354,292
clock latency, SS               363 ps
clock skew, top registers       26 ps
port-register spread            14.5 ps (limit 45)
clock slew, TT                  29.1 ps
static IR drop (bumps, 45 um)   1.77% (limit 2%)
power, workload, TT             226.8 mW, all levels
router and deck violations      0
lines, branches covered         100%, 100%
mutants killed                  93%, control 95%
==============================  ==================

The project's own checks on the same top: 52 scan chains shift (scan shift
simulation), no control output unknown after reset, SLVT 6.0% of 392,148
cells, bump feed points match the M9 straps, and flat timing with every
tile's netlist and parasitics passes from register to register (SS +9.1 ps,
FF +11.7 ps). Flat timing reads port paths at -18.7 ps at SS; they are not
judged there (signoff/pending).
