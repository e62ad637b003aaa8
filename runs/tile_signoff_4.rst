Tile sign-off, signed off (tile-signoff-4)
==========================================

A whole ``signoff run signoff/puw_tile.toml -j 8 --record`` on the tile of
tile-route-4 (58% outline, scan enable tree sized), 25 minutes. The figures
went into ``runs/signoff.csv``.

Verdict::

  SIGNOFF PASS puw_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

Excerpts::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 96 windows; --seed draws others
        note: 15126 markers lie in 9 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 27 pin shapes on M6
  PASS  mutants      2 of 2 items passed

==============================  ==================
Figure                          tile-signoff-4
==============================  ==================
setup WNS, func, SS             +31.3 ps
hold WNS, func, FF              +7.3 ps
hold WNS, shift, FF             +5.3 ps
die                             38.070 x 230.310 um
core                            36.990 x 229.230 um
utilization (cells / core)      57.7%
placed cells                    31,194
clock insertion, SS / TT / FF   204 / 165 / 146 ps
clock skew                      23 ps
port-register spread            12 ps
clock slew, TT                  31.8 ps
static IR drop                  0.64% (limit 1%)
power, workload, TT             18.0 mW
router and deck violations      0
lines, branches covered         100%, 100%
mutants killed                  90%, control 95%
==============================  ==================
