Tile sign-off of the current tile (tile-signoff-6)
==================================================

A whole ``signoff run signoff/puw_tile.toml -j 6 --record`` on the tile of
tile-route-6 (58% outline, scan enable tree sized, scan budgets from the
measured top, chain ends clocked early), 27 minutes. Its figures are in
``runs/signoff.csv``.

The run before it on tile-route-5 (tile-signoff-5) failed one check only::

  FAIL  sdc          18 of 20 items passed
        fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more:
             [0.06, 0.7573] ns against the mean clock arrival at SS
             (min at most 0, max at least 0.57915)

The tile's sign-off configuration still held the old scan budgets (inputs
[0, 65%]); it now states the new ones (inputs [60 ps, 757 ps], outputs up to
85%, scan inputs at least 60 ps in shift mode too).

Verdict::

  SIGNOFF PASS puw_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

==============================  ==================
Figure                          tile-signoff-6
==============================  ==================
setup WNS, func, SS             +18.5 ps
hold WNS, func, FF              +10.2 ps
hold WNS, shift, FF             +8.2 ps
die                             38.070 x 230.310 um
utilization (cells / core)      57.6%
placed cells                    31,086
clock insertion, SS / TT / FF   194 / 158 / 139 ps
clock skew                      34 ps
port-register spread            28 ps (limit 45)
clock slew at registers, TT     52.4 ps (limit 60)
static IR drop                  0.54% (limit 1%)
power, workload, TT             17.9 mW
router and deck violations      0
lines, branches covered         100%, 100%
mutants killed                  93%, control 95%
==============================  ==================
