Specification
=============

Ergene-PUW is the linearized pileup weighting block of the trigger correlator.
It sits between the regionizer and the jet and tau finders and gives every
neutral candidate of a region a weight between 0 and 1 in steps of 1/256
(release 1.0 stopped at 255/256), computed from the vertex-matched charged
candidates around it. The neutral leaves with its pT scaled by that weight.
We harden it on ASAP7 at 1.122 GHz, 28 times the 40.079 MHz bunch crossing,
as twelve copies of one region tile and a top.

What is seen at the ports and registers, the arithmetic included, is given in
the Interface document. This document is the plan behind it: the
microarchitecture, the schedule, the clocks, the floorplan, the power grid
and the budgets. The Microarchitecture document lists the tile's ports and the
reset tree.

Function
--------

A region holds up to 12 neutral and 12 charged candidates. For each neutral
the tile adds up pT/dR2 of the charged candidates in an annulus around it,
takes a logarithm of the sum, and forms a linear weight from that logarithm
and the neutral's own pT, with slopes and zero points chosen by the region's
calibration group and one of four \|eta\| bins. A tile accepts a region every
12 cycles, because its two input lanes bring one neutral and one charged
candidate a cycle.

The calibration is held per tile in four groups. The regionizer names the
group of each region with ``cand_region``, since a tile serves two or three
different regions in every bunch crossing and the ring is far too slow to
reload between them.

Levels and names
----------------

=============  =============================================================
Item           Name
=============  =============================================================
Levels         ``puw_tile`` (twelve instances in ``puw_top``), ``puw_top``
Clocks         ``clk`` (891 ps, 10 ns in shift), ``ring_clk`` (10 ns)
Modes          ``func``, ``shift`` (scan shift, both clocks at 100 MHz)
Resets         ``rst_n`` (compute), ``ring_rst_n`` (ring), both active low
Port prefixes  ``cand_``, ``out_``, ``ring_``, ``scan_``
Parameter      ``COLUMNS``, the grid's column count C
=============  =============================================================

Tile
----

The tile runs on ``clk`` behind its own root clock gate.

1. The input register takes the lane signals from the top's strip, which has
   already framed the region and numbered its slots.
2. Two candidate banks in flops alternate. One loads a region while the other
   feeds the grid. Each holds 12 neutral words, 12 charged operands (pT, eta
   and phi), 24 valid bits and the region's group. The grid takes a bank as
   soon as its slot 11 is written, so a region followed by a gap comes out at
   the same latency as one followed at once by the next.
3. The grid ``puw_grid`` has 4 rows by C columns of processing elements
   ``puw_pe``. Row r takes neutrals r, r+4 and r+8 in three batches of
   B = 12/C cycles, and in each batch column c sees charged candidates cB to
   cB+B-1. Charged operands enter row 0 and move one row north a cycle.
   Neutral operands and partial sums move one column east a cycle, so column c
   runs c cycles behind column 0. Each element sums its B contributions and
   adds its west neighbour's partial sum at the end of the batch, and the east
   column gives each row's finished 28-bit sum.
4. A processing element has five stages: the clipped differences, the squares
   and dR2, the annulus test with the leading one and mantissa, the product of
   pT and mantissa, and the shift with the saturating add.
5. The weight unit ``puw_weight`` takes the row sums in neutral order, one a
   cycle, in five stages: log2 and \|eta\| bin, differences and slope products,
   sum with scale and clamp, pT times weight, and the output word.
6. ``puw_tile_cal`` holds the calibration and the error counters, and
   ``puw_tile_ctrl`` sequences the banks and batches and keeps the clock gate
   open while the tile has work.

The grid needs 36/C cycles a region, so C = 3 or 4 sustains the 12-cycle
interval and C = 2 cannot. The schedule is written for any C that divides 12.
COLUMNS was set at the first synthesis to the value whose total came nearer
the planned 348,000 cells (see the run records).

Schedule and latency
--------------------

Cycles count from a region's last input candidate at the pins (cycle 0) to its
last weighted neutral at the pins, at C = 3.

=========================================================  =====
Step                                                       Cycle
=========================================================  =====
top input register (strip)                                 1
tile input register                                        2
bank written, grid starts                                  3
last batch of row 3 starts in column 0                     14
last operand in column C-1                                 19
last row sum after five PE stages and the chain add        25
weight unit, five stages                                   30
tile output register                                       31
top output register, at the pins                           32
=========================================================  =====

The latency is 32 cycles against the budget of 38. Pipelining cannot buy it
back, because the lanes fix the 12-cycle interval.

Top
---

The south strip holds one input register stage for every lane, under its
tile. Each lane's data registers are clocked through a clock gate enabled by
the lane's valid, and the strip also frames the regions: it checks the
12-cycle start rule, counts slots, and raises ``wake_lane`` only when the tile
has something to do. The north strip holds one output register stage for every
lane and the delay line that gives ``out_start``. The west block holds the
ring node, the two halves of the crossing, both reset synchronizers and the
root of the calibration bus, which runs east along the north strip with a
register stage every two tiles.

The ring node forwards the byte stream with a fixed latency of two frames, 16
ring cycles, and executes complete frames addressed to it. Its access crosses
into the compute clock through a toggle request and acknowledge, one at a
time, with the request data held stable. The round trip is at most 3 ring
cycles of synchronizers plus about 19 compute cycles of bridge and bus, about
5 ring cycles, against the 8 ring cycles between the strobe falling and byte 1
leaving the node.

Clocks, clock gating and scan
-----------------------------

``clk`` enters on the west edge and runs as a trunk along the south strip to
each tile's clock pin, on the tile's south edge, and to the strip registers.
Port budgets count from the mean clock arrival at the level's registers, and
every register on a port path must lie within 45 ps (5% of the period) of that
mean at every corner. The strip registers are balanced as one group, and the
tile's port registers likewise.

The root clock gate of each tile stops the whole tile while it is idle. Its
enable is the OR of the tile's busy state and three wake registers of the top
at the tile's clock pin: ``wake_lane`` (a valid slot, a dropped candidate or an
ignored start), ``wake_cal`` (an access to the tile, held until it is
answered) and the tile's reset. So the tile is clocked through every reset,
counts every error and answers every access while it is otherwise idle, and
none of these terms toggles while the block is idle, even with empty regions
framed every 12 cycles. The wake paths only get the period less the tile's
insertion delay, so the wake registers sit at the tile's clock pin and the
tile's tree is kept short. ``ring_clk`` stays inside the west block.

From release 1.2, unit clock gates below the root gate stop the registers
that hold a value between loads while the tile works. In 1.1 a working tile
clocked all of its 6,240 registers on every edge, and most of them only held
(Release 1.2 power, Registers that hold their value). A unit gate mostly
takes the place of a hold multiplexer, and its enable is the registers'
whole load condition of 1.1, the synchronous reset included. A gated
register sees the reset only on an edge that its gate lets through, and the
root gate is open through every reset, so every register still clears. The
store's valid bits likewise open on the clear that a region's first slot
makes of the slots below it. Every unit gate is the kit's integrated clock
gate in ``puw_clock_gate``, with ``scan_en`` as its test enable, so shift
mode clocks every register as before. The tile's clock tree step sizes its 78
unit gates up to the SLVT gate of three times the drive (``ICGx3``), as it
already does for the root gate. The slower gate of the wrapper put 41 ps more
insertion into the tile than 1.1 had, the top then clocked its strips later,
and their inputs needed 3,200 more hold buffers (runs, record of release 1.2).

Registers that load in every cycle keep the clock. These are the input
register, the grid's other operand registers, its pipeline stages and
accumulators, the weight unit, the output register and the request and
answer registers of the calibration unit. Most of them load a zero on an
empty slot rather than holding, so a gate opened by the valid would leave a
stale value in them, and a gate open on every cycle would save nothing. The
control's 28 registers, which draw 0.05 mW, are left as they were. At the
top only the calibration bus stages' request words are new. The collectors
load in every cycle, the strips' data words have been gated by their valid
since 1.0, and the ring node and the bridge, 0.09 mW together, are left as
they were.

========================================  ==========  =====  ==========================================
Gated group (C = 3)                       Registers   Gates  Enable besides the reset
========================================  ==========  =====  ==========================================
store, neutral and charged words          1,968       24     a write of that slot of that bank
store, valid bits                         48          2      any write to that bank
calibration, annulus bounds               30          2      a write to that register
calibration, center eta and bin edges     192         16     a write to that field of that group
calibration, slope sets                   512         16     a write to that field of that group
error counters                            32          2      an ignored start, a stray of either kind
grid, east sums                           336         12     the element's batch close (``close_q``)
grid, column-0 neutral operands           84          4      the row's neutral load
tile                                      3,202       78
top, calibration bus request words        294         6      a request the stage takes (no reset)
========================================  ==========  =====  ==========================================

The request words of the bus stages have no reset in 1.1, so their gates
open on a load alone. The power goals of 1.2 are 15.25 mW for the tile and
195.8 mW for the block, which is twelve tiles at their goal plus the top's
own 12.73 mW of 1.1, at the same clock, outline and pins.

Full scan uses mux-D scan flops, swapped in after the floorplan and stitched
by location after a first global placement. Chains never mix clocks. Each tile
has four chains, the top three compute chains and one ring chain, 52 in all.
Every clock gate's test enable is ``scan_en``. No chain ends on a
synchronizer's first stage, and the reset synchronizers' flops, which reset
asynchronously, are left out of the chains.

Floorplan
---------

The tile is tall. Candidates enter its south edge and weighted words leave its
north edge. The input register and the two banks sit at the south, the grid in
the middle with charged operands flowing north, and the weight unit and output
register at the north. A placement script puts the registers of the grid and
the weight unit in bit-ordered slices along that flow before global
placement, and the rest of the logic is placed around them.

The top places the twelve tiles in one row, west to east in lane order, with
channels no wider than 12 um. The south strip holds the input registers and
the clock trunk, the north strip the output registers and the calibration bus,
and the west block the ring and reset logic. The outline is a 2:1 rectangle.
From the measured tile (tile-route-5: 38.070 by 230.310 um at 58% of its
core) the top's die is 508.140 by 254.070 um (129,103 um2): the tile's
height, two strips of 40 rows (10.8 um) and two margins make the height, and
the width is twice that. The twelve tiles take 456.84 um of it with eleven
channels of 2.538 um, and the west block the remaining 20.952 um.

Power grid
----------

The tile has followpin rails on M1 and M2 and straps on M5 and M6, with its
supply pins on M6. The top joins the tiles' M6 pins and the strips' straps to
a mesh on M8 and M9. The static drop limit of 3% is shared out as 1% inside
the tile and 2% at the top, because the two drops add. The top is fed at bump
sites on M9 of a stated pitch, not over all of its straps.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) the 891 ps period loses 27 ps of setup
uncertainty and a 5% derate on cells and nets.

=====================  =================================================
Path                   Budget
=====================  =================================================
candidate input        891 - 360 - 27 = 504 ps to the strip register
weighted output        891 - 445 - 27 = 419 ps from the collector register
ring ports             4 ns each way against ``ring_clk``
crossings              set_max_delay of one compute period, 891 ps
tile ports             set from the top's floorplan (see the constraints)
=====================  =================================================

SLVT cells are used only on paths that need them, at most 28% of cells.
