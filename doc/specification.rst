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

Floorplan of release 1.3
------------------------

Release 1.3 lays out release 1.2's netlist again in a smaller outline. 1.2
kept 1.1's die, which was sized at 58% for 1.0's cells; its unit gates
replaced hold multiplexers, so its tile ended at 52.6% (tile-r12-signoff-3)
and the south of every tile stood nearly empty. Each figure below is derived
from 1.2's cells and the data flow, not scaled from 1.2's outline. The cell
areas by region come from ``scripts/floorplan_areas.py`` on 1.2's routed top
(run r13-areas-1).

*Tile area.* 1.2's netlist has 4,143.4 um2 of cells with the scan twins
counted; its routed tile has 4,399.9 um2 without taps (tile-r12-signoff-3),
so the cells grow by 1.062 from netlist to routed tile. The 1.0 factor of
1.05 would size the core 1% short, as r12-tile-1 showed at 59.1%. With 1.062
the outline step sizes the core for 4,400.3 um2 of cells and 70.3 um2 of
taps at 58%: 35.262 by 218.700 um (653 sites, 810 rows), 7,711.8 um2,
against 1.2's 36.990 by 229.230 um. The die is 36.342 by 219.780 um
(7,987.2 um2, 1.2: 8,767.9 um2). Utilization counts the taps, as
sign-off's does.

*Tile aspect.* The top's height is the tile's height, two strips of S and two
margins of 1.08 um; its width is twice that, and holds two margins, the west
block W, twelve tiles and eleven channels of 2.538 um. With the tile's core
area fixed, these give the tile's width as the root of a quadratic in W and
S. For the strips below (S = 10.8 um) and a west block of 14 to 24 um, the
core aspect comes out between 6.15 and 6.25; 1.0's 6.2 lies inside, so the
tile keeps it, and the west block is what the row of tiles leaves. The
channel is the smallest width of at least 40 sites that puts every tile's
origin on both the site grid and the M5 track grid (2.538 um, as in 1.2).

*Strips.* A strip is 12 free rows along the die's edge, for the clock trunk
and the port buffers (1.2: 336 and 379 um2 over 12 rows, about 23%), and the
fenced rows beside the tiles. By their cells the south strip binds: a lane's
strip holds 86.7 um2 on average and 90.7 um2 at most, hold buffers included,
and 17 fenced rows of a lane's 38.88 um hold these at 48.6% and 50.8%, so the
cells alone ask for 29 rows (7.83 um). Two layouts at 29 rows (r13-top-1 and
r13-top-2) clocked the top's registers 36 to 44 ps later than 1.2 at SS
(mean arrival 456 and 466 ps against 429 ps), and the inputs then needed
about 5,000 more hold buffers (13,420 against 8,375), which drew 1.1 mW more
than 1.2's top. At 40 rows (10.8 um, r13-top-3) the mean arrival is 422 ps
and the clock tree step inserts 4,076 hold buffers against 1.2's 4,081. So
the strips keep 40 rows: their height is set by the top's clock and hold,
not by their cell area, and their fenced rows hold the cells at about 28%.

*West block.* Its cells are 219.7 um2 (129.1 fenced and 90.6 beside the
fence). Its own floor is 5.4 um, one pitch of the top's M5 and M6 straps, so
that its rails reach a strap inside it; with 40-row strips the row of tiles
leaves it 20.520 um (1.2: 20.952 um).

*Top.* The die is 487.080 by 243.540 um (118,623.5 um2, 1.2: 129,103 um2,
-8.1%), a 2:1 rectangle. The twelve tiles take 464.022 um of the width.

*Slices.* The placement script finds the grid's and the weight unit's
registers by name and the bands by their register counts, so its row plan
follows the new core: the south band (input register and banks, placed
freely) takes the south 48% of the core up to y = 105.2 um, the grid's four
rows of slices the next 88.8 um (22.2 um each), and the weight unit the top
20.9 um. Each of the three grid columns is a slice 11.754 um wide (1.2:
12.330 um), and a slice's registers stand in word and bit order, two flop
widths apart where the rows allow.

*Pins.* Every signal pin keeps 1.2's layer, shape, edge and order along its
edge, and the pins of each stretch of an edge are spaced evenly on their own
layer's tracks (``flow/tile/respace_pins.tcl``). On the tile, the 107 south
pins share the edge between the 1 um corner keep-outs at about 0.32 um, the
129 north pins at about 0.27 um. At the top, each lane's 101 south and 50
north pins stay within its own tile's span (about 0.36 and 0.73 um apart).
On the west edge the clock and scan enable stay level with the south strip,
the tiles' 96 chain pins in the 40 um above it and the other 29 pins above
those; there each pin keeps its place within its stretch, stretched onto the
new one, so that the ring's pins stay together beside the ring node. Spaced
evenly, they had moved ``ring_clk`` from 220 to 78 um and the ring clock's
arrival rose by 30 ps (r13-top-1).

*Power grid.* The tile keeps 1.2's grid: M5 pairs every 5.4 um, the two
nearest the core's middle 2.7 um either side of it, a pair 0.6 um inside each
edge, and M6 straps every 8.64 um as its supply pins. The 1.3 script places
them from the new core's width (1.0's script had the edge pair's pitch of
35.1 um written for 1.0's core). The top keeps its M5 and M6 straps every
5.4 um and its M7 to M9 mesh every 10.8 um. 1.2 dropped 0.41% in the tile
and 1.37% at the top against shares of 1% and 2%; the tile's current density
rises by the area ratio, about 10%, which the shares absorb.

*Bumps.* VDD and VSS bumps stay on 45 um square grids offset by half a pitch,
16 um pads on M9, kept where a pad lies wholly on the die. The smaller die
holds 55 VDD and 50 VSS bumps with 75 VDD and 60 VSS feed points (1.2: 55
of each); ``scripts/bump_sources.py`` writes them from the placed top.

*Grid fixes of 1.3.* In two of the top's channels the grid generator left
short M7 pieces 32 and 160 nm wide, each with a via to M8 flush with its end;
one broke the deck's V7 enclosure rule (top-r13-signoff-1). The 1.3 flow
takes those pieces and their vias out after the grid is built (39 pieces).
The tiles' scan wires get a repeater every 100 um rather than 120 um, since
the first stretch is driven by the port's own ``BUFx2`` and reached 324.7 ps
of slew at SS against the limit of 320 ps (top-r13-signoff-1).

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

Spare cells
-----------

From release 1.4 every tile and the top carry planned clusters of spare cells,
so that a small functional change found after the base layers are made can be
wired in metal alone. A change that needs a new cell needs every mask again,
while one that only rewires cells already placed needs the metal and via masks. The plan
(``flow/r14/spares.tsv``) names each cluster's kind and its anchor, the cells
it would serve. A step after global placement (``flow/r14/spares.tcl``) puts
the cluster at the centroid of its anchor, inside the anchor's fenced region
at the top, and the flow then places and routes around it.

*Mix.* We sized the clusters from the changes a metal-only fix would make
here. ECO 1 is the one we measured: 31 cells and about 3.2 um2 beside the
weight unit's output, one scan flop, an AND3 and a NOR3 for the condition,
and 14 inverters and 14 AO22 for a select of 14 bits. The changes this
specification can foresee are a gate into a condition (a load, clear or wake
term), an inverted select, a word's multiplexer and a register stage. So
every cluster holds a scan flop, gates of two and three inputs, inverters, a
buffer for a longer wire and the two ties. A word cluster adds the select of
a byte (eight AO22, six inverters) where words change.

=========  =====  ====  ==============
Type       logic  word  Area each, um2
=========  =====  ====  ==============
SDFHx1     1      1     0.365
AO22x1     2      8     0.131
INVx1      4      6     0.044
NAND2x1    2      2     0.087
NOR2x1     2      2     0.087
AND3x1     1      1     0.087
NOR3x1     1      1     0.160
OAI21x1    1      1     0.117
AOI22x1    1      0     0.146
BUFx2      1      1     0.073
TIELOx1    1      1     0.044
TIEHIx1    1      1     0.044
cluster    18     25    1.82 / 2.55
=========  =====  ====  ==============

*Reach.* A spare can only join a path that has the slack to pay for the gate
and for the wire to it and back. Run spare-reach-1 (``make spare-reach``)
timed the 1.3 layouts of tile-r13-signoff-5 and top-r13-signoff-5 on their own
extractions, setup at SS and hold at FF in functional mode, into the anchors'
data pins and clock gate enables. At SS a spare with one x1 input as load
takes 11.5 ps (INVx1), 17.8 ps (NAND2x1) or 32.8 ps (AO22x1). Each micron of
minimum-width wire on M2 to M5 adds 1.6 to 2.0 ps, nearly all of it the x1
driver charging the wire, so the figure hardly changes from 10 to 50 um. The
reach is the slack less the gate, divided by the slowest layer's cost (M4,
2.02 ps/um behind an AO22 and 1.97 ps/um behind a NAND2), with an AO22 for a
word cluster and a NAND2 for a logic cluster. It counts both legs of the
detour.

===========  =====  ==============================================  ========  =======  =========
Cluster      Kind   Anchor                                          Setup ps  Hold ps  Reach um
===========  =====  ==============================================  ========  =======  =========
input        logic  tile input register                             +324.4    +14.4    155.6
control      word   control unit, the banks' valid bits and gates   +205.9    +32.2    85.7
cal_control  logic  error counters, annulus bounds and their gates  +179.7    +47.6    82.1
cal_slope    logic  slope registers of the calibration              +174.8    +28.0    79.7
cal_read     word   calibration request and answer registers        +62.0     +15.3    14.5
weight_out   word   weight unit's output register                   +52.7     +39.3    9.9
north0-5     word   collectors of lanes 2k and 2k+1, bus stage k    +120.6    +28.5    43.4-68.4
south0-5     logic  strip of lane 2k                                +51.2     +32.6    17.0-30.5
ring         logic  ring node and the ring half of the crossing     +684.0    +17.8    338.1
bridge       logic  compute half of the crossing                    +295.4    +30.0    140.9
===========  =====  ==============================================  ========  =======  =========

The north and south rows give the worst of six clusters, whose setup lies
between +120.6 and +171.1 ps (north3 the least) and between +51.2 and
+77.8 ps (south2 the least). Paths that start at an anchor have as much room
or more, but for the control unit's (+113.8 ps). The grid's registers, which
have no cluster, have +33.9 ps and the store's data registers +308.2 ps.

*Totals.* A tile holds three logic and three word clusters, 129 cells and
13.1 um2. That is 0.17% of its core (7,711.8 um2) against the band of 57 to
59%, and tile-r14-signoff-2 read 58.75% against 1.3's 58.67%. The top holds
eight logic and six word clusters, 294 cells and 29.9 um2.

*Vt.* Every spare is RVT, the design's bulk Vt. The SLVT share counts every
cell, so the spares lower it a little without making any path faster: 2,495
SLVT cells of 26,936 in r14-tile-2, 9.26%, or 9.31% without the spares.

*Ties.* Each cluster's TIELO drives every gate input and the flop's D through
``spare_<cluster>_low``, and its TIEHI is left open as a constant one a wire
away. Gate outputs stay open. Gates and ties are dont_touch, so that no
repair step sizes or removes them.

*Flops and chains.* In the tile a spare flop is clocked from the root clock
gate's tree, below no unit gate, so it runs whenever the tile does. At the top
it takes the clock net that most of its anchor's flops use (``ring_clk`` for
the ring cluster). Its SE is on ``scan_en``'s net, and it joins the chain
ahead of its nearest scan flop on the same clock. In r14-tile-2 the tile's
chains are 1,560, 1,563, 1,563 and 1,560 flops long. The clock pin of an
SDFHx1 is 0.477 fF in the TT liberty, so at 0.7 V and 1.122 GHz it draws
0.26 uW, 1.6 uW for a tile's six flops and 3.4 uW for the top's fourteen
(one on the 100 MHz ``ring_clk``). This leaves out the flop's own internal
energy on each edge, which the liberty gives separately and which is larger
than the pin's. The whole is in the sign-off figure: the tile drew 12.971 mW
in 1.3, 0.12 mW below its goal of 13.09 mW, and 12.972 mW with its spares
(tile-r14-signoff-2).

*Names.* A spare is ``spare_<cluster>_<cell>_<n>``, the cell in lower case
without the kit's suffix (``spare_weight_out_nand2x1_1``). The tie net is
``spare_<cluster>_low`` and the chain link after the flop
``spare_<cluster>_scan``.

These changes cannot be made in metal alone:

- A word multiplexer on a path whose slack barely covers an AO22 (32.8 ps
  at SS before any wire), such as the grid's sums (+33.9 ps), or any change
  on a path with single-digit slack.
- A change that needs more cells than a cluster within reach holds. ECO 1's
  select needs 14 AO22. The weight unit's cluster has eight with a reach of
  9.9 um, and the next word cluster sits about 23 um away (r14-tile-2), so
  ECO 1 could not be made on 1.4 in metal alone.
- A new clock gate. There is no spare one, and a gate in the tree changes
  the tree's balance, which only the tree builder can restore.
- A new register with a reset pin, as in the reset synchronizers. The spare
  flops have none, and a synchronous clear costs a spare gate in front of D.
- More than one new register in a cluster's reach.
- A change of Vt, since the implant layers are base layers.

Release 1.5
-----------

Release 1.5 changes two answers at the interface after 1.4's base layers
were made (Interface, Register ring and Register map):

- A read of an address in a tile's range that holds no register returns zero
  with no error, because the calibration software reads each tile's whole
  window in one sweep and logs every error flag as a fault. A write there,
  a write to either counter and any access to tile selects 12 to 15 are still
  answered with an error.
- The ring node moves from address 0x50 to 0x52, which the chip's ring map
  gives this block since 0x50 belongs to another node. A frame addressed to
  0x50 is forwarded as it came.

In the RTL the first is the write condition added to the error flag of the
calibration answer in ``puw_tile_cal`` (``request_q && write_q && failed``),
and the second the node's address in ``puw_ring_node``. Both are the kind of
change that the spare plan of 1.4 expected, a gate into a condition, and
each touches the anchor of one cluster, ``cal_read`` in the tile and
``ring`` at the top (Spare cells). So 1.5 is made as a metal-only ECO on
1.4's final layouts of both levels, with spares of those clusters alone. Every cell
keeps its place, fill and taps included, and only metal and via layers
change, so that a chip built on 1.4's base layers takes 1.5 by new metal
masks. Outline, pins, placement and clock tree are 1.4's. The goals are
1.4's power and die-area goals, and at most 40 nets routed again at each
level, the touched ones included.

Release 1.6
-----------

Release 1.6 mends the crossing's behaviour at a reset and times ``scan_en``
(Design review, Review of release 1.6), after 1.5's metal was made:

- The node's launch is gated by ``ring_tree_rst_n_q``, the register after
  the ring reset's synchronizer, so a frame is launched whole or not at all.
- The compute half's held answer has no reset, so a compute reset cannot
  change it while the ring half takes it.
- The shift mode times ``scan_en`` with its budget on ``clk``.

Both RTL changes are at the top, in the ``bridge`` cluster's reach and at
the ring node's launch, so 1.6 is a metal-only ECO on 1.5's final top with
an AND3x1 and a NOR2x1 of the ``bridge`` cluster, and the tile is 1.5's.
The goals are 1.5's, and at most 40 nets routed again at the top.
