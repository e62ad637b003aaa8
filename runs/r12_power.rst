Release 1.2 power: unit clock gates
===================================

In release 1.1 the tile has one clock gate, at its root. While the tile has
work, every one of its 6,240 registers is clocked on every edge, and most of
them hold their value. Release 1.2 adds unit clock gates to cut the workload
power. The goals are these:

=====================  =============  ============
Level                  Release 1.1    Release 1.2
=====================  =============  ============
tile                   17.95 mW       15.25 mW
block, all levels      228.08 mW      195.8 mW
the top's own cells    12.73 mW       not above 1.1
=====================  =============  ============

All power here is the sign-off's, at TT over the locked workload window
(42,518 to 43,417 ns, 1,009 cycles of 0.891 ns), from activity without cell
delays, so glitch power is left out.

Release 1.1, before the change
------------------------------

The figures come from the sign-off runs of the 1.1 layouts on the replacement
machine, tile-eco1-signoff-3 (``build/signoff/puw_tile-eco1``) and
top-eco1-signoff-2 (``build/signoff/puw_top-eco1``). These gave the same power
as the release runs tile-eco1-signoff-2 and top-eco1-signoff-1 (17.95 and
228.08 mW, see the ECO 1 record). The release runs' instance tables are no
longer on disk, so only the totals could be compared. The tables below are
the output of ``scripts/power_breakdown.py``::

    python3 scripts/power_breakdown.py build/signoff/puw_tile-eco1
    python3 scripts/power_breakdown.py build/signoff/puw_top-eco1

The script reads a run folder as the sign-off left it: ``report.json``, the
per-instance power in ``power/instances.tsv``, the annotated activity in
``activity/activity.tcl``, the clocks in ``power/mode.sdc`` and the netlist in
``layout/final.v``. It stops with a message and exit status 1 on a missing
file or figure, on a line it cannot parse, on a register without activity, or
when the instances do not add up to the report's total within 0.1%.

How the cells are counted
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock network is found from its nets, not from cell names. We start at
each port that ``create_clock`` names, follow every net through buffers and
inverters (input ``A``) and through clock gates (``CLK`` to ``GCLK``), and
count each cell that drives such a net. On both levels this gives the same
cells and power as the report's clock group (107 cells in the tile, 189 in
the top). Registers are the other cells with a ``CLK`` pin. Everything else
is combinational.

Units follow the instance name's hierarchy prefix. Synthesis flattens the
design, so most gates have no prefix. Such a cell is charged to the unit of
the nearest register it feeds, and a cell that only feeds ports or tiles goes
to the nearest register that feeds it. Store registers go to bank 0 or 1 by
the index in their name (``neu_data_q[k]`` with k below 576 is bank 0).
Cells that feed both banks, such as the write-data buffers, go to the first
bank found, which is bank 0.

The activity file gives each pin's toggles per second and its duty. The
``clk`` port toggles 2.2447e9 times a second, twice per 0.891 ns period. A
register's clock edges are half the toggles of its own ``CLK`` pin, because
the tile's root gate stops the clock for 1.9% of the window. The hold share is
1 minus the toggles of ``QN`` (or ``Q``) per clock edge.

Power by group
~~~~~~~~~~~~~~

====================  =====  ========  =========  =======  =======
Tile (mW)             Cells  Internal  Switching  Leakage    Total
====================  =====  ========  =========  =======  =======
clock tree and gates    107     1.295      2.231    0.006    3.531
registers              6240     8.922      0.926    0.003    9.852
combinational         24770     1.552      2.993    0.018    4.562
tile                  31117    11.769      6.150    0.027   17.946
====================  =====  ========  =========  =======  =======

====================  =====  ========  =========  =======  =======
Top (mW)              Cells  Internal  Switching  Leakage    Total
====================  =====  ========  =========  =======  =======
clock tree and gates    189     1.602      1.472    0.008    3.082
registers              2995     4.128      0.338    0.001    4.467
combinational         18483     3.311      1.848    0.026    5.185
top's own cells       21667     9.041      3.658    0.035   12.734
twelve tiles                                               215.349
block                                                      228.082
====================  =====  ========  =========  =======  =======

The report's own split (clock, sequential, combinational) agrees to the last
digit at both levels. The top counts each tile at the 17.95 mW of the tile
run, so the block total is twelve tiles plus the top's own cells.

Registers are 55% of the tile's power. Of their 9.85 mW, 8.92 mW is internal
power, mostly at the clock pin, and only 0.93 mW is the switching of their
outputs. The clock tree's 3.53 mW is almost all in the 98 leaf buffers
(3.19 mW).

Power by unit
~~~~~~~~~~~~~

=======================  =====  =========  =============  =====  =======  =====
Tile unit (mW)           Cells  Registers  Combinational  Clock  Leakage  Total
=======================  =====  =========  =============  =====  =======  =====
lane and input register    562      0.190          0.183      0    0.000  0.373
store bank 0              3306      1.267          0.143      0    0.001  1.410
store bank 1              2744      1.269          0.124      0    0.000  1.394
grid                     17612      4.979          3.271      0    0.015  8.265
weight unit               3061      0.964          0.782      0    0.003  1.749
calibration               3576      1.126          0.019      0    0.001  1.147
control                    146      0.053          0.022      0    0.000  0.075
clock tree                 107          0              0  3.526    0.006  3.531
others                       3          0              0      0    0.000  0.000
=======================  =====  =========  =============  =====  =======  =====

================  =====  =========  =============  =====  =======  =====
Top unit (mW)     Cells  Registers  Combinational  Clock  Leakage  Total
================  =====  =========  =============  =====  =======  =====
strips            11185      1.804          3.531      0    0.001  5.336
collectors         5047      1.835          1.619      0    0.004  3.458
calibration bus    3529      0.713          0.005      0    0.006  0.724
ring and bridges   1189      0.091          0.000      0    0.000  0.091
clock tree          189          0              0  3.074    0.008  3.082
others              528      0.023          0.004      0    0.016  0.043
================  =====  =========  =============  =====  =======  =====

The store's read multiplexers feed the grid and the weight unit, so they are
counted there. The top's others are the reset registers and synchronizers,
the scan repeaters and a few buffers. Note that 9,315 hold buffers draw 3.29 mW of the top's
12.73 mW (2.78 mW of it counted in the strips, 0.51 mW in the collectors).
The tile's 276 hold buffers draw 0.04 mW.

Registers that hold their value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last column is what the registers' clock pins draw on the edges at which
they hold. We take a register's clock-pin energy per edge as the internal
energy per edge of the quietest register of the same master (1.113 fJ for
``SDFHx1_ASAP7_75t_R``), because its data pins hardly move.

=======================  =========  ==========  ==============  ====================
Unit                     Registers  Mean hold   Register power  Clock pin, held
                                    share       (mW)            edges (mW)
=======================  =========  ==========  ==============  ====================
tile: lane and input            97       0.719           0.190                 0.089
tile: store bank 0            1008       0.982           1.267                 1.213
tile: store bank 1            1008       0.982           1.270                 1.213
tile: grid                    2792       0.815           4.981                 2.824
tile: weight unit              461       0.659           0.964                 0.373
tile: calibration              846       1.000           1.127                 1.039
tile: control                   28       0.735           0.053                 0.026
tile: all                     6240       0.881           9.852                 6.777
top: strips                   1164       0.617           1.805                 0.691
top: collectors                972       0.724           1.836                 0.909
top: calibration bus           516       1.000           0.713                 0.678
top: ring and bridges          324       1.000           0.091                 0.086
top: others                     19       1.000           0.023                 0.022
top: all                      2995       0.761           4.467                 2.386
=======================  =========  ==========  ==============  ====================

No calibration access and no error falls in the workload window, so the
calibration registers, the error counters and the calibration bus never
change there. The two store banks hold on 98% of their edges.

Estimated saving
~~~~~~~~~~~~~~~~

For each register of a candidate the script takes the hold share times the
sum of two terms: the clock-pin power and the register's share of its leaf
buffer's dynamic power (the buffer's power over its register count). It adds
these up and subtracts the power of the new gates, each clocked on every
cycle. The assumptions are these:

* A gated register draws no clock-pin power on an edge at which it holds, and
  its part of the leaf level stops with it. The tree above the leaves and the
  gate's clock input stay.
* The store has one gate per slot and bank (84 bits, data and valid). The
  slot's valid bit also takes the clear of the first slot, so its enable is
  the write of the slot or that clear. The calibration registers have one gate
  per word (34), the error counters one each, the east sums one per element
  (12), the column-0 neutral registers one per row (4) and the calibration bus
  one per stage (6).
* A gate draws what the run's own clock gates draw on average. In the tile
  that is the root gate (``ICGx5_ASAP7_75t_SL``, 6.10 uW with its output net),
  in the top the 24 strip gates (``ICGx1_ASAP7_75t_R``, 2.39 uW on average).
  For the tile this overstates an ``ICGx1`` by a factor of about 2.5.
* A hold multiplexer is the only load on the ``D`` net of a register with an
  enable. Removing it saves its own power. The write data that drives it keeps
  toggling, and its switching is booked to the data's drivers.

============================  =========  =====  =========  ==========  =====  ======  =====
Candidate                     Registers  Mean   Clock pin  Leaf share  Gates  Saving  Hold
                                         hold   (mW)       (mW)        (mW)   (mW)    muxes
                                                                                      (mW)
============================  =========  =====  =========  ==========  =====  ======  =====
store bank 0, data and valid  1008       0.982  1.213      0.510       0.073  1.650   0.011
store bank 1, data and valid  1008       0.982  1.213      0.512       0.073  1.652   0.011
calibration registers         734        1.000  0.901      0.368       0.207  1.062   0.000
error counters                32         1.000  0.039      0.018       0.012  0.045   n/a
PE east sums                  336        0.934  0.385      0.159       0.073  0.471   0.020
column-0 neutral registers    84         0.905  0.093      0.038       0.024  0.106   0.015
tile total                    3202              3.844      1.606       0.464  4.986   0.058
calibration bus requests      294        1.000  0.382      0.182       0.014  0.550   0.000
============================  =========  =====  =========  ==========  =====  ======  =====

The error counters have no enable, so there is no multiplexer to remove.
Removing the hold multiplexers saves little (0.06 mW in the tile), because a
multiplexer that holds hardly switches.

The hold share overstates what a gate can save wherever a register is loaded
with the value it already has. Two candidates show this. A store slot is
written at most once every 24 cycles, so its gate is off on at least 96% of
the cycles, and we take 96% where the hold share says 98%. The east sums load
on ``close_q``, which is high 22.0% of the time, so their gate is off on 78%
of the cycles, not 93%. Scaled by these shares, the tile saving is 4.81 mW
instead of 4.99 mW. With these shares and only half the leaf share, the tile
would save 4.04 mW.

=================================  =========  ===========  ================  ===========
Predicted after the gates (mW)     Release    By hold      By enable         Goal
                                   1.1        share        share, half the
                                                           leaf share
=================================  =========  ===========  ================  ===========
tile                               17.95      12.96        13.91             15.25
tile, hold multiplexers removed               12.90        13.85
top's own cells                    12.73      12.18        12.28             12.73
block (12 tiles and the top)       228.08     167.7        179.2             195.8
=================================  =========  ===========  ================  ===========

Even with the lower saving, each level meets its goal, with 1.3 mW to spare
in the tile. In the top, the hold buffers (3.29 mW) are a larger target than
the calibration bus, but they are not part of this change.

Checked, unchecked and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We saw the script fail on a bad input. On a copy of the tile run whose
``instances.tsv`` was cut at 3,000,000 bytes it stopped with::

    power_breakdown: .../power/instances.tsv:46151: cannot parse '_41727_\tAO32x1_ASAP7_75t_L\t3.9449535194080454e-8\t8.010864149810004e-8\t7.3'

and exit status 1. Cut at a line boundary (40,000 lines) it stopped on the
total (``the cells sum to 0.636 mW and the macros 0.000 mW, the report says
17.946 mW``), and without the file it stopped on the missing file. The
``--before`` comparison was only run on a run against itself, and against a
run of the other level, which it refuses. It has not yet seen a 1.2 run.

These are estimates, not sign-off figures. The gate power, the leaf share and
the clock-pin energy are stand-ins for what the tree builder and the power run
of 1.2 will give. The enable shares of the store, the column-0 neutral
registers and the calibration words were not measured (the enables are not
registers), so only the hold share bounds them. The workload has no
calibration access and no error, so the gates of the calibration registers,
the counters and the calibration bus are off for the whole window. A workload
with accesses would save less. Glitch power is not in any of these figures.

Release 1.2, after the change
-----------------------------

The sign-off runs of the 1.2 layouts, tile-r12-signoff-3 and
top-r12-signoff-3, measured the tile at 12.71 mW and the block at
164.36 mW, with the top's own cells at 11.89 mW. The tile's figure is 0.25 mW
below the estimate by hold share, since the tree shrank more than the leaf
shares alone predict. The top's own cells saved 0.84 mW, more than the bus
stage gates' 0.55 mW, because its hold buffers also fell (8,375 against
9,315). The tables of both runs against these, and each fix's estimate
against its measured saving, are in the record of the release
(`Release 1.2: power recovery with unit clock gates`, runs/r12.rst). They
came from::

    python3 scripts/power_breakdown.py build/signoff/puw_tile-r12 --before build/signoff/puw_tile-eco1
    python3 scripts/power_breakdown.py build/signoff/puw_top-r12 --before build/signoff/puw_top-eco1
