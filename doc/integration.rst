Integration notes
=================

Ergene-PUW is delivered as one hard block, ``puw_top``, with the twelve
region tiles (``puw_tile``) already placed and merged inside it. This page is
written for an integrator who has only the hand-off files. It gives what each
file is and how it was made, the pins, the clocks and port budgets, the
resets, scan and power, and what was checked.

Two footprints exist. Release 1.2's block is 508.140 by 254.070 um; release
1.3 lays out the same netlist in a smaller outline of 487.080 by 243.540 um
and replaces 1.2's footprint (What changed in 1.3). Release 1.4 keeps 1.3's
footprint and pins and adds spare cells for metal-only changes (What
changed in 1.4). Release 1.5 changes 1.4's metal and via layers alone, with
1.4's spares: an unmapped read is answered with zero and no error, and the
ring node is at 0x52 (What changed in 1.5). Release 1.6 changes the top's
metal and via layers alone again, to mend the crossing's behaviour at a
reset, and times ``scan_en`` in the shift mode (What changed in 1.6). Release
1.2 is release 1.1 with unit clock gates that save power (Clocks, clock
gating and scan). Release 1.1 is release 1.0 with ECO 1, which lets a weight
reach 256 so that a full weight passes a neutral's pT unchanged (Interface,
Weighting). ``make handoff`` writes every hand-off file of the default
release from the routed layouts of both levels: ``RELEASE=1.3`` into
``build/r13/handoff``, ``RELEASE=1.2`` into ``build/r12/handoff``,
``RELEASE=1.1`` into ``build/eco1/handoff`` and ``RELEASE=1.0`` into
``build/handoff``, ``RELEASE=1.4`` into ``build/r14/handoff``,
``RELEASE=1.5`` into ``build/r15/handoff`` and ``RELEASE=1.6`` into
``build/r16/handoff``. It never rebuilds a level: it reads the routed top and
tile and their views as they are. The figures of 1.6, 1.5, 1.4, 1.3 and 1.2
that differ from the release before are given under What changed in 1.6,
1.5, 1.4, 1.3 and 1.2.
The other figures below are from the release runs of 1.1, built by one ``make
signoff`` from a clean clone and signed off with the release bars in
tile-eco1-signoff-1 and top-eco1-signoff-1, and from ``make handoff`` on those
layouts (handoff-1.1), unless a row names another source.

What changed in 1.6
-------------------

1.6 is ECO 3, made in the metal and via layers alone on 1.5's final top with
two of 1.4's spares, and its tile is 1.5's. Every cell of 1.5, fill and taps
included, keeps its cell and place, so a chip built on 1.4's base layers
takes 1.6 by new metal masks of the top level alone. ``make handoff
RELEASE=1.6`` (handoff-1.6-1) compares the abstract and the pin table with
1.5's line for line and finds them equal.

What software sees change (Interface, Resets):

- If ``ring_rst_n`` falls in ring cycle r, a frame whose byte 7 is in cycle
  r-1 or earlier is executed, one whose byte 7 is in cycle r is executed
  whole or not at all, and a later one is not executed until the release. No
  access is carried out with fields of two frames.
- The compute half's held answer keeps its value through a compute reset,
  so an access in flight is answered with its own result or refused, and
  never acknowledged with a mix of its data and zero.

What an integrator sees change:

- The top's netlist gains ``spare_bridge_and3x1_0`` and
  ``spare_bridge_nor2x1_0`` in the held answer's clear and the acknowledge's
  reset, the node's launch takes ``ring_tree_rst_n_q``, and
  ``lane_rst_n_q[0]``'s SE moves off the ``scan_en`` port's net onto its
  buffer tree (runs, Release 1.6). The cell count, the scan chains and their
  polarities are 1.5's.
- The shift SDC leaves ``scan_en`` free and times it on ``clk``, with its
  4 ns budget, into every scan flop and clock gate on ``clk``. It holds the
  selects of chain 51's 285 ``ring_clk`` flops at 1 by name (Known limits).
- The read-back of each mode's SDC finds 3,021 of 3,021 registers clocked,
  with func setup / hold +21.3 / +34.2 ps at SS, +179.3 / +24.6 ps at TT and
  +243.5 / +15.1 ps at FF, and shift +250.9 / +31.1, +467.2 / +16.1 and
  +583.0 / +1.9 ps (handoff-1.6-1). The shift figures now hold the paths
  from ``scan_en``, whose nearest flops to the port set the hold margin at FF.
- Power is 1.5's: the block draws 165.98 mW at TT and the tile 12.832 mW
  (top-r16-signoff-3, tile-r16-signoff-2).
- Timing: sign-off reads +18.9 ps setup at SS (1.5: +21.4 ps, on a port path
  that ECO 3 does not touch) and +15.1 ps hold at FF in func, and +1.3 ps hold
  at FF in shift, from ``scan_en``. The held answer's clear keeps +250.6 ps
  of setup at SS (1.5: +313.6 ps) and the node's launch +5,163.2 ps.
- Mask layers that change against 1.5 (``make run-checks-r16-top``): the
  tile none, the block M2 to M5 and V1 to V4. Spares used: the ``bridge``
  cluster's ``spare_bridge_and3x1_0`` and ``spare_bridge_nor2x1_0`` at the
  top, besides 1.5's.

What changed in 1.5
-------------------

1.5 is ECO 2, made in the metal and via layers alone on 1.4's final layouts
with 1.4's spares. Every cell of 1.4, fill and taps included, keeps its
cell and place, so a chip built on 1.4's base layers takes 1.5 by new metal
masks. The clocks, port budgets and constraints are 1.4's. ``make handoff
RELEASE=1.5`` (handoff-1.5-1) compares the abstract and the pin table with
1.4's line for line and finds them equal, and the compare's self-test fails
on a pin moved by one track of its layer.

What software sees change (Interface, Register map and Register ring):

- A read of an address in a tile's range that holds no register (0x004 to
  0x0FF, 0x108 to 0x10F, 0x118 to 0x11F, 0x128 to 0x12F and 0x138 to 0xFFF)
  is answered with zero data and no error, so a read-back can sweep a tile's
  whole window. A write there, a write to ``COUNT_START`` or
  ``COUNT_STRAY``, and any access with tile select 12 to 15, are still
  answered with the error flag and change nothing.
- The block's ring node is at 0x52. A frame whose byte 0 is 0x50 is
  forwarded as it came and executed by nobody in this block.

What an integrator sees change:

- The netlists gain the spares' new connections and nothing else: in each
  tile the answer's error flag takes its D from ``spare_cal_read_nor2x1_0``,
  fed by ``spare_cal_read_invx1_0``, and at the top the address compare's
  bit 1 goes through ``spare_ring_invx1_0`` (runs, Release 1.5). The cell
  count, the scan chains and their polarities are 1.4's.
- The read-back of each mode's SDC finds 3,021 of 3,021 registers clocked,
  with func setup / hold +21.3 / +34.4 ps at SS, +179.2 / +24.7 ps at TT and
  +243.4 / +15.1 ps at FF, and shift +313.9 / +32.4, +506.2 / +22.7 and
  +605.7 / +13.1 ps (handoff-1.5-1), as 1.4's within 1.3 ps.
- Power: the block draws 165.98 mW at TT (top-r15-signoff-1; 1.4: 167.64 mW), the tile
  12.832 mW (1.4: 12.972 mW), each on its own release's bench workload.
- Timing: the block's setup and hold margins are 1.4's (+21.4 ps setup at SS, +15.1 ps hold
  at FF in func), and the changed paths keep +216.0 ps (the tile's error flag)
  and +9,025.4 ps (the node's compare, on ``ring_clk``) of setup at SS.

Spares used and left, by cluster. A tile's counts hold in each of the twelve
tiles; every cluster not listed uses none.

==========  =====  =====  ====  ====  ===============================================
Cluster     Level  Cells  Used  Left  Used spares
==========  =====  =====  ====  ====  ===============================================
cal_read    tile   25     2     23    ``spare_cal_read_invx1_0``, ``spare_cal_read_nor2x1_0``
ring        top    18     1     17    ``spare_ring_invx1_0``
all         tile   129    2     127
all         top    294    1     293
==========  =====  =====  ====  ====  ===============================================

cal_read keeps 5 INVx1 and 1 NOR2x1 of its 6 and 2, and ring 3 INVx1 of its
4; the other types are as in 1.4 (What changed in 1.4).

Mask layers that change, read from 1.4's and 1.5's GDS layer by layer at
each level (``make r15-mask-layers``, through the hierarchy; the block's GDS
holds the twelve tiles):

=====  =================================  ==================================================
Level  Changed                            Unchanged
=====  =================================  ==================================================
tile   M2, M3, M4, M5; V1, V2, V3, V4     well, fin, Gate, GCut, Active, Nselect, Pselect,
                                          LIG, LISD, V0, M1, V5, M6, SDT, SLVT, LVT, the
                                          boundary and every pin and label layer
block  M2 to M7; V1 to V6                 well, fin, Gate, GCut, Active, Nselect, Pselect,
                                          LIG, LISD, V0, M1, V7, M8, V8, M9, SDT, SLVT, LVT,
                                          layer 31/0, the boundary and every pin and label
                                          layer
=====  =================================  ==================================================

What changed in 1.4
-------------------

1.4 lays out 1.3's netlist again in 1.3's outline, with 1.3's pins, and adds
spare cells for metal-only changes (Specification, Spare cells). The function,
clocks, port budgets and constraints are 1.3's. ``make handoff RELEASE=1.4``
(handoff-1.4-1) compares the abstract and the pin table with 1.3's line for
line and finds them equal: the footprint, every pin and the supply pins are
1.3's, and the block drops into a 1.3 floorplan unchanged. The compare's
self-test fails on a pin moved by one track of its layer.

What an integrator sees change:

- The netlists (``puw_top.v``, ``puw_tile.v``) hold the spares: 129 cells in
  each tile and 294 in the top. Their gates have open outputs and inputs on a
  tie cell, so they drive nothing; each level's sign-off proves the final
  netlist equal to the synthesized one (runs, Release 1.4).
- Each cluster's spare flop is a scan flop on a chain, so chain lengths
  and polarities changed (Scan): in each tile two chains of 1,560 flops and
  two of 1,563, inverted (1.3: four of 1,560), the top's compute chains 908
  (true), 907 and 905 (inverted) and the ring chain 285 (inverted), against
  1.3's 903, 903 and 901 (inverted) and 284 (true). Patterns written for 1.3
  do not fit 1.4: take lengths and polarities from ``puw_top_chains.tsv``.
- The read-back of each mode's SDC finds 3,021 of 3,021 registers clocked
  (1.3: 3,007; the fourteen more are the top's spare flops), with func
  setup / hold +21.3 / +34.4 ps at SS, +179.2 / +24.7 ps at TT and +243.4 /
  +15.1 ps at FF, and shift +312.6 / +32.4, +505.7 / +22.7 and +605.4 /
  +13.1 ps (handoff-1.4-1).
- Power: the block draws 167.64 mW at TT against 1.3's 167.45 mW
  (top-r14-signoff-2); the tile 12.972 mW against 12.971 mW.
- Timing: the block's setup margin at SS is +21.4 ps (1.3: +40.1 ps), on an
  input path from ``cand_start`` into a strip register; hold at FF is 1.3's.

Where the spares are, as cell origins in each level's own coordinates (from
the own spare check, ``make r14-check-spares-tile`` and ``-top``, on the
final DEFs of r14-tile-2 and r14-top-2, which the release run rebuilt to the
same sums). In the block, tile *t*'s
clusters lie at the tile's origin, x = 21.600 + 38.880 *t* um, y = 11.880 um.

===========  =====  =====  ===================  ===================  ==========================================
Cluster      Level  Kind   x (um)               y (um)               Serves
===========  =====  =====  ===================  ===================  ==========================================
input        tile   logic  18.576 to 21.600     9.990 to 10.530      tile input registers
control      tile   word   15.822 to 19.386     60.210 to 61.560     control unit, the store's load conditions
cal_control  tile   logic  23.652 to 27.594     86.130 to 87.480     error counters, annulus bounds
cal_slope    tile   logic  24.840 to 29.322     158.220 to 160.650   calibration slopes
cal_read     tile   word   22.302 to 26.082     188.730 to 190.350   calibration request and answer
weight_out   tile   word   15.066 to 19.818     205.200 to 207.090   weight unit's output register
north0-5     top    word   47.0 to 441.7        237.060 to 238.410   collectors of lanes 2k, 2k+1, bus stage k
south0-5     top    logic  38.2 to 430.8        5.670 to 7.560       strip of lane 2k
ring         top    logic  9.774 to 13.500      220.050 to 221.130   ring node, ring half of the crossing
bridge       top    logic  11.502 to 13.770     225.990 to 227.340   compute half of the crossing
===========  =====  =====  ===================  ===================  ==========================================

The north and south clusters stand one a lane pair, about 78 um apart, near
the x of lanes 2k and 2k+1 (north k from x 47.0 to 441.7 um, south k from
38.2 to 430.8 um, in steps of about 78 um).

Names: a spare is ``spare_<cluster>_<cell>_<n>``, the cell in lower case
without the kit's suffix, such as ``spare_weight_out_ao22x1_3``; in the block
a tile's spares are under ``u_tile[t].u_core``. Each cluster's tie net is
``spare_<cluster>_low``, driven by ``spare_<cluster>_tielox1_0``; its
``spare_<cluster>_tiehix1_0`` is a constant one with its output open; the
chain link after its flop is ``spare_<cluster>_scan``.

How a metal-only change uses them. The change starts from the final
database of the level, never from an earlier stage, and makes no placement
step and takes out or puts back no fill. It moves the chosen spares' inputs
from ``spare_<cluster>_low`` onto the signals, gives their outputs the loads
(taking each load off its old driver), routes only the touched nets again,
and is judged by the sign-off command's frozen check of the base layers with
DRC, LVS, timing and the function checks. Inputs left unused stay on the tie
net, and a constant one comes from the cluster's TIEHI. A spare flop keeps
its clock, scan enable and chain link; its D moves to the new data and its
output gains the new load, so the chains keep their order. The slack within
reach of each cluster, and the kinds of change that metal alone cannot make,
are in Specification, Spare cells. The trial of this flow on a copy of the
final tile (metal-trial-1) wired ``spare_weight_out_nand2x1_1`` and
``spare_weight_out_invx1_1`` into ``u_weight.out_data[19]`` and routed five
nets with 0 of 28,547 other nets routed again; the frozen check, DRC and LVS
passed. A change made in the tile is made once in the tile's layout and
appears in all twelve copies.

What changed in 1.3
-------------------

The netlists, clocks, port budgets, constraints and function are 1.2's; only
the outline, the pin positions and the power grid's shapes changed. The tile
is 36.342 by 219.780 um (1.2: 38.070 by 230.310 um) and the block 487.080 by
243.540 um, 118,623.5 um2 against 129,103 um2 (-8.1%), still a 2:1
rectangle (Specification, Floorplan of release 1.3). The tiles stand in one
row at a pitch of 38.880 um, the first at x = 21.600 um, y = 11.880 um.

``make handoff RELEASE=1.3`` compares the abstract and the pin table with
1.2's (handoff-1.3-2, and with the same result handoff-1.3-4 on the
released top): every one of the 1,939 signal pins keeps its name,
direction, layer, shape, edge and order along the edge; 1,837 of them moved,
by up to 26.8 um. On the south and north edges each lane's pins lie within
its own tile's span, spaced evenly; on the west edge each pin keeps its place
within its group (clock and scan enable level with the south strip, the
tiles' chains in the 40 um above it, the ring and the top's own chains at the
top). The supply pins keep their nets, layers and direction; the new grid
gives them 58,927 and 59,419 shapes (1.2: 62,182 and 62,293). The compare's
self-test fails on a pin moved to another edge, on two pins out of order, on
a changed layer and on a missing pin. Take the positions from
``puw_top_pins.tsv`` or the LEF of 1.3; the y column of the pin table below
is 1.2's.

The supply bumps stay on the 45 um grids with 16 um pads: 55 VDD and 50 VSS
bumps fit the smaller die (1.2: 55 and 55). Each mode's SDC reads back at SS,
FF and, new in 1.3, TT with 3,007 of 3,007 registers clocked
(handoff-1.3-4):

=====================  ===========================  ===========================
Read-back (ps)         func setup / hold            shift setup / hold
=====================  ===========================  ===========================
SS                     +37.9 / +30.6                +295.4 / +28.6
TT                     +173.2 / +21.8               +491.8 / +19.8
FF                     +220.4 / +15.1               +599.7 / +13.1
=====================  ===========================  ===========================

Chains are stitched again by location: every tile chain holds 1,560 flops
and the top's own chains keep their lengths, but patterns written for 1.2 do
not fit 1.3 and must be generated again from its netlists and
``puw_top_chains.tsv``.

What changed in 1.2.
The other figures below are from the release runs of 1.1, built by one ``make
signoff`` from a clean clone and signed off with the release bars in
tile-eco1-signoff-1 and top-eco1-signoff-1, and from ``make handoff`` on those
layouts (handoff-1.1), unless a row names another source.

What changed in 1.2
-------------------

Inside each tile, unit clock gates below the root gate now stop the registers
that hold their value, and six more gates do the same for the request
registers of the top's calibration bus stages. Both levels were placed and
routed again inside 1.1's outlines, with 1.1's pins kept. ``make
handoff-compare`` found the top's LEF and pin table equal to 1.0's, and so to
1.1's, line for line (160,451 and 1,940 lines, handoff-1.2-3), and the tile's
LEF is equal to 1.1's (r12-tile-3). The pins, outline, clocks, port budgets
and function are those of 1.1, and so are the project's constraints. The
hand-off SDC holds the same commands and budgets, with new reference pins, and
the shift file leaves 30 clock gates free instead of 24. The mean ``clk``
arrival at the top's registers moved by less than 4 ps at every corner. The
chains were stitched again. Every tile chain now holds 1,560 flops with a
true output, 40 of the 52 chains start or end on a different flop, and the
top's own chains keep their lengths (903, 903, 901 and 284). Patterns written
for 1.1 do not fit 1.2 and must be generated again from its netlists and
``puw_top_chains.tsv``.

================================  ====================  ====================  =======================================
Figure                            1.1                   1.2                   Runs
================================  ====================  ====================  =======================================
workload power at TT, tile        17.95 mW              12.71 mW              tile-eco1-signoff-2, tile-r12-signoff-3
workload power at TT, block       228.08 mW             164.36 mW             top-eco1-signoff-1, top-r12-signoff-3
the top's own cells               12.73 mW              11.89 mW              top-eco1-signoff-1, top-r12-signoff-3
tile chains 4t+1, 4t+3            1,561 and 1,559,      1,560, true           handoff-1.1-2, handoff-1.2-3
                                  inverted
``clk`` mean arrival, SS/TT/FF    384.1/306.5/266.7 ps  382.4/303.3/262.7 ps  handoff-1.1-2, handoff-1.2-3
read-back, func slow setup        +17.9 ps              +31.1 ps              handoff-1.1-2, handoff-1.2-3
read-back, func fast hold         +15.0 ps              +15.1 ps              handoff-1.1-2, handoff-1.2-3
read-back, shift slow setup       +255.7 ps             +365.9 ps             handoff-1.1-2, handoff-1.2-3
read-back, shift fast hold        +13.1 ps              +13.1 ps              handoff-1.1-2, handoff-1.2-3
================================  ====================  ====================  =======================================

Both read-backs clocked 3,007 of 3,007 registers. The Liberty models of the
two releases hold the same pins and arcs at every corner (1,939 pins and 3,542
arcs for the top, 238 and 472 for the tile), but most values moved. Each row
below gives the group's limiting value at 20 ps transitions and a 5 fF load,
at SS unless it says FF.

==================================================  ===============  ===============  ============================
Liberty figure                                      1.1              1.2              Runs
==================================================  ===============  ===============  ============================
top ``clk`` pin capacitance                         4.30 fF          4.62 fF          handoff-1.1-2, handoff-1.2-3
top ``clk`` tree arcs, min/max                      352.0/445.3 ps   345.5/481.3 ps   handoff-1.1-2, handoff-1.2-3
top ``clk`` minimum period                          833.7 ps         703.3 ps         handoff-1.1-2, handoff-1.2-3
top ``out_*`` clock to output, max                  551.2 ps         592.3 ps         handoff-1.1-2, handoff-1.2-3
top ``out_*`` clock to output, min, FF              322.1 ps         313.3 ps         handoff-1.1-2, handoff-1.2-3
top ``cand_*`` setup, hold at FF                    87.8, 191.0 ps   71.3, 194.0 ps   handoff-1.1-2, handoff-1.2-3
top ``scan_in`` setup, hold at FF                   47.3, 180.0 ps   17.8, 184.0 ps   handoff-1.1-2, handoff-1.2-3
top ``ring_in_*`` setup                             554.3 ps         494.0 ps         handoff-1.1-2, handoff-1.2-3
tile ``clk`` tree arcs, min/max                     157.2/218.5 ps   182.0/250.6 ps   eco1-tile-1, r12-tile-3
tile ``out_*``, ``cal_rsp_*`` clock to output, max  413.9, 421.1 ps  428.2, 460.5 ps  eco1-tile-1, r12-tile-3
==================================================  ===============  ===============  ============================

The earliest ``out_*`` word leaves 9 ps sooner at FF and the latest 41 ps
later at SS, both inside the output budgets that the sign-off judged. The
sections below give the figures of 1.1, each with its run. They were not
measured again for 1.2 except as above.

What changed in 1.1
-------------------

The top's netlist, placement, clock tree and wires are 1.0's, and so are its
pins and outline. ``make handoff-compare`` diffs the 1.1 LEF and pin table
against 1.0's and fails on any difference; both are equal line for line
(160,451 and 1,940 lines). Inside each tile, 31 cells were added and 70 nets
routed again, and no other cell moved (runs/eco1.rst).

===========================  ==================  ==================  ===================
Figure                       1.0                 1.1                 Runs
===========================  ==================  ==================  ===================
tile chains 4t+1             1,560, true         1,561, inverted     handoff-1.1
other tile chains            unchanged           unchanged           handoff-1.1
tile setup at SS, inside     +18.5 ps            +7.5 ps             tile-eco1-signoff-2
top setup SS / hold FF       +13.5 / +15.0 ps    +13.5 / +15.0 ps    top-eco1-signoff-1
read-back, func slow setup   +17.9 ps            +17.9 ps            handoff-1.1
read-back, shift fast hold   +13.1 ps            +13.1 ps            handoff-1.1
===========================  ==================  ==================  ===================

Every other figure on this page is the same in 1.0 and 1.1 unless it names a
1.1 run. A bench or pattern set written for 1.0 must take the new chain
length and polarity of chain 4t+1 from ``puw_top_chains.tsv``, and a model of
the block must use the new weighting.

Hand-off views
--------------

==========================  ================================  ===================================  ================
View                        File                              Made by                              Corner
==========================  ================================  ===================================  ================
GDS, tiles merged           ``puw_top.gds``                   ``make final-top``                   none
LEF abstract                ``puw_top.lef``                   ``make views-top``                   none
Liberty                     ``puw_top_slow.lib``              ``make views-top``                   SS, 0.63 V, 100 C
Liberty                     ``puw_top_typical.lib``           ``make handoff``                     TT, 0.70 V, 25 C
Liberty                     ``puw_top_fast.lib``              ``make views-top``                   FF, 0.77 V, 0 C
netlist of the top          ``puw_top.v``                     ``make final-top``                   none
netlist of the tile         ``puw_tile.v``                    ``make final-tile``                  none
scan chain list             ``puw_top_chains.tsv``            ``make handoff``                     none
parasitics                  ``puw_top_slow.spef``,            ``make final-top`` (ECO stage)       one extraction
                            ``puw_top_fast.spef``
constraints, one a mode     ``puw_top_func.sdc``,             ``make handoff``                     slow, typical,
                            ``puw_top_shift.sdc``                                                  fast
pins                        ``puw_top_pins.tsv``              ``make handoff``                     none
read-back of the SDC        ``readback/``                     ``make handoff``                     slow, fast
==========================  ================================  ===================================  ================

``make handoff`` checks the GDS before it copies it: the top must hold twelve
instances of ``puw_tile``, and that cell must hold the same shapes and
instances as the tile's own GDS. Each Liberty view comes from its own timing
session on the routed top, with the tile's view of the same corner as the
macro and the functional constraints without their driving cells, so a port's
arcs do not include the outside driver. The typical model is made by the same
script as the other two. The model generator leaves out exceptions given with
``-through`` or ``-to``, so the bounds between the two clocks are not in the
models, and a model may be tighter than the block on those paths.

The netlists are the routed ones, scan included. ``puw_top.v`` holds the top
module with the twelve tiles as instances of ``puw_tile``, and ``puw_tile.v``
holds the tile. Read both for simulation. For timing, read ``puw_top.v`` with
the tile's Liberty view as the macro, as the read-back below does.

The kit has one set of extraction rules, so there is one extraction. Both SPEF
files are byte-for-byte copies of the parasitics that OpenRCX extracted from
the finished top with the kit's rules, in the routed ECO stage, the same
extractor and rules as sign-off's. They have two names only so that a flow
that expects a file for each corner finds one. The corners differ in their
cell libraries alone. Sign-off extracted the same layout again and reports one
wire capacitance, 29.43 pF, at SS, TT and FF (top-eco1-signoff-1). The SPEF
covers the top's own wires. The tiles' parasitics
are inside their Liberty views and are not handed off.

Pins
----

Every signal pin lies on the west, south or north edge. The east edge has
none. The west pins are on M4 and the south and north pins on M5.
``puw_top_pins.tsv`` lists each of the 1,939 pins with its edge, its order
along the edge (west to east on the south and north edges, south to north on
the west edge), its layer and its position. ``make handoff`` writes it from
the routed top's DEF.

West edge, M4, from south to north (y of the pin centres):

========================  ==========  ======  =======================
Pins                      Interface   Dir     y (um)
========================  ==========  ======  =======================
``clk``                   clock       in      11.340
``scan_en``               scan        in      11.436
``scan_in[47:0]``         scan        in      11.916 to 16.428
``scan_out[47:0]``        scan        out     16.524 to 21.036
``scan_in[50:48]``        scan        in      51.948 to 58.092
``rst_n``                 reset       in      149.772
``ring_clk``              clock       in      220.332
``scan_out[51]``          scan        out     223.500
``ring_out_data[7:0]``    ring        out     223.596 to 232.524,
                                              bit 6 at 238.188
``scan_out[48]``          scan        out     235.212
``ring_in_data[7:1]``     ring        in      242.988 to 243.564
``ring_rst_n``            reset       in      244.716
``scan_in[51]``           scan        in      245.484
``ring_in_frame``         ring        in      246.348
``ring_out_frame``        ring        out     246.636
``ring_in_data[0]``       ring        in      247.404
``scan_out[50:49]``       scan        out     248.076 to 248.460
========================  ==========  ======  =======================

The lane buses are split by lane. Lane t (bits 48t+47:48t of the data words,
bits 2t+1:2t of ``cand_region`` and bit t of the others) sits under and above
tile t, and its pins are mixed in order within the lane's window, next to the
registers that take them. The south windows repeat every 40.608 um, the
pitch of the tiles.

====  ===============================  ===============================
Lane  South, ``cand_*`` (x, um)        North, ``out_*`` (x, um)
====  ===============================  ===============================
0     22.092 to 60.012                 24.588 to 58.380
1     62.700 to 100.620                69.036 to 98.028
2     103.308 to 141.228               109.452 to 137.676
3     143.916 to 181.836               148.908 to 180.972
4     184.524 to 222.444               188.556 to 222.444
5     225.132 to 263.052               230.220 to 261.996
6     265.740 to 303.660               269.772 to 301.452
7     306.348 to 344.268               311.244 to 343.116
8     346.956 to 384.876               350.796 to 382.188
9     387.564 to 425.484               392.748 to 424.236
10    428.172 to 466.092               431.916 to 463.596
11    468.780 to 506.700               473.772 to 503.148
====  ===============================  ===============================

The supply pins ``VDD`` and ``VSS`` are described under Power.

Clocks
------

Both clocks are propagated. The netlist holds the routed trees and the SPEF
their wires, and the hand-off SDC says so.

==============  =============  ==========  ================  ============================
Clock           Period, func   Period,     Enters            Registers of the top
                               shift
==============  =============  ==========  ================  ============================
``clk``         891 ps         10 ns       west, y 11.340    2,709, and the twelve tiles
``ring_clk``    10 ns          10 ns       west, y 220.332   286, in the west block
==============  =============  ==========  ================  ============================

The two clocks are asynchronous in both modes. The insertion delay below is
the mean clock arrival over the top's own registers, from the clock pin, with
the tiles left out as the budgets leave them out. It was measured by
``make handoff`` on the routed top with its SPEF, in one session for the three
corners, while it wrote the functional SDC.

==============  =======  =========  =============  ===========
Clock           Corner   Mean (ps)  Earliest (ps)  Latest (ps)
==============  =======  =========  =============  ===========
``clk``         slow     384.1      367.4          403.1
``clk``         typical  306.5      293.3          320.1
``clk``         fast     266.7      253.6          282.2
``ring_clk``    slow     66.2       63.8           67.3
``ring_clk``    typical  50.5       48.1           51.9
``ring_clk``    fast     42.7       40.1           44.2
==============  =======  =========  =============  ===========

Sign-off measured the ``clk`` mean at 384.1, 306.5 and
266.7 ps and the ``ring_clk`` mean at 66.2, 50.5 and 42.7 ps (SS, TT, FF,
top-eco1-signoff-1), on its own extraction. The registers on port paths lie within
19.0 ps of the mean (top-eco1-signoff-1, limit 45 ps), and the clock skew over the
top's registers is 35.7 ps.

To the chip, the block behaves like a register whose clock pin sees the mean
insertion delay of its tree. The integrator balances the block's ``clk`` pin
against its neighbours so that the block's mean register arrival lines up with
the registers that face its ports. In practice the block's ``clk`` pin must be
reached about 384 ps (SS) earlier than a neighbouring register's clock pin, or
the difference must come out of the port budgets below. ``ring_clk`` needs no
balancing beyond its 4 ns budgets.

Port budgets
------------

Every budget counts from the clock's mean arrival over the top's own
registers, as the Specification sets it (Clocks, clock gating and scan). The
hand-off SDC states that reference as a reference pin, the register of the top
nearest the mean at all three corners, so one file serves every corner. Its
header gives the mean, the spread and the pin's own arrival at each corner.

==============  ==================================================  =====================================
Clock           Reference pin                                       Pin minus mean (slow, typical, fast)
==============  ==================================================  =====================================
``clk``         ``u_lane[4].u_collector.data_q[37]$_DFF_P_/CLK``     -2.8, +0.8, +2.8 ps
``ring_clk``    ``u_ring_node.read_data_q[11]$_DFFE_PP_/CLK``        0.0, 0.0, 0.0 ps
==============  ==================================================  =====================================

A budget is the time outside the block. For example, a candidate input may
arrive at its pin up to 360 ps after the ``clk`` edge reaches the reference
pin, which at SS is 741 ps after the edge at the ``clk`` pin.

=================================  ==============  ==================  ==========  ==========
Ports                              Clock           Functional, max     Shift, max  Min (hold)
=================================  ==============  ==================  ==========  ==========
``cand_*``                         ``clk``         360 ps in           4 ns in     0
``out_*``                          ``clk``         445 ps out          4 ns out    0
``ring_in_*``                      ``ring_clk``    4 ns in             4 ns in     0
``ring_out_*``                     ``ring_clk``    4 ns out            4 ns out    0
``scan_en``, ``scan_in[50:0]``     ``clk``         356.4 ps in (40%)   4 ns in     0
``scan_out[50:0]``                 ``clk``         356.4 ps out (40%)  4 ns out    0
``scan_in[51]``, ``scan_out[51]``  ``ring_clk``    4 ns                4 ns        0
``rst_n``, ``ring_rst_n``          none            891 ps, no hold     891 ps      none
=================================  ==============  ==================  ==========  ==========

Every input, the clocks included, is characterized with a ``BUFx4_ASAP7_75t_R``
driver, and every output with a 5 fF load, except ``out_*`` with 10 fF. The
resets are asynchronous. They carry a ``set_max_delay`` of one compute period
to their synchronizers and no input delay. Both clocks have a setup
uncertainty of 27 ps (``clk``, functional) or 300 ps (10 ns clocks) and a hold
uncertainty of 8 ps or 10 ps. Cells and nets are derated by 5%, early and
late. In functional mode ``scan_en`` is held at 0 by case analysis. From
1.6 the shift mode times it with its budget on ``clk`` into the select of
every scan flop on ``clk`` and the test enable of every clock gate, and holds
at 1 the selects of the 285 flops of chain 51, which run on ``ring_clk``
(Known limits). Up to 1.5 the shift mode held the port at 1.

Hand-off constraints
--------------------

``puw_top_func.sdc`` and ``puw_top_shift.sdc`` stand alone. They source no
file and name every clock, uncertainty, derate, driver, load, port delay,
case analysis and exception, and each exception keeps the project's reason as
a comment. ``make handoff`` writes them with ``flow/top/handoff_sdc.tcl``, a
timing session on the routed top that runs the project's constraints command by
command, keeps their comments in place and writes each command with the values
and reference pins that it resolved. Every object list that it writes is looked
up again and must find exactly the objects that the project's constraints
named.

From 1.6 the shift file leaves ``scan_en`` free as the project's shift
constraints do, and holds the selects of chain 51's 285 ``ring_clk`` flops at
1 by name, so every register keeps its clock in a plain timing session. Up to
1.5 the shift file held ``scan_en`` at 1 in a different place from the
project's shift constraints, which held the port. OpenSTA passes no rising clock edge
through an ``ICGx1_ASAP7_75t_R`` whose test enable (``SE``) is held at 1, so
with the port held, the 984 registers behind the strips' 24 lane gates get no
rising ``clk`` edge in a plain timing session, and their scan inputs and the
scan inputs that they launch into (1,968 endpoints) are left unconstrained.
Sign-off's own timer times them. The hand-off file therefore holds the pins
where ``scan_en``'s buffer tree ends: the ``SE`` pins of the 2,991 scan flops
and the ``scan_en`` pins of the twelve tiles. The generator finds them by
tracing the net through its buffers on the routed netlist, and it stops if the
tree reaches anything other than a register, a tile or a clock gate. The 24
gates' ``SE`` pins are left free, so their clock passes, and they are timed
from ``scan_en`` like any other input of the gate. Holding the same net at the
flops and the tiles times the same shift paths as holding the port, and a
comment in the file says so. Because every register is clocked, the shift
file's header counts the same 2,709 ``clk`` registers and mean arrival as the
functional one.

``make handoff`` then reads each file back in a plain timing session (``sta``)
with ``puw_top.v``, the tile's Liberty view as the macro and the corner's SPEF.
A read-back fails on any error, on any warning while the SDC is read (a name
that matches nothing, for example), on an unconstrained endpoint, on an input
without an input delay other than the two resets, and on a register whose
clock pin misses the rising or the falling edge of its clock. Results, from
the logs in ``build/eco1/handoff/readback``:

=======  ======  ============  ===================  =========  ========  =======
Mode     Corner  Setup checks  Registers clocked    Setup WNS  Hold WNS  Verdict
=======  ======  ============  ===================  =========  ========  =======
func     slow    clean         3,007 of 3,007       +17.9 ps   +37.5 ps  pass
func     fast    clean         3,007 of 3,007       +231.0 ps  +15.0 ps  pass
shift    slow    clean         3,007 of 3,007       +255.7 ps  +35.5 ps  pass
shift    fast    clean         3,007 of 3,007       +543.3 ps  +13.1 ps  pass
=======  ======  ============  ===================  =========  ========  =======

The registers are those that the timer lists: the 2,991 scan flops, the four
flops of the reset synchronizers and the twelve tiles. The same read-back of
the shift file with ``scan_en`` held at the port instead found 2,023 of 3,007
registers clocked and 1,968 unconstrained endpoints (``make
handoff-selftest``).

``make handoff-selftest`` gives each of the hand-off's checks one faulty input,
and each must fail: the GDS check told to expect eleven tiles, the chain list
allowed ``clk`` alone, the pin table given a DEF with one pin moved inside the
die, the read-back given a functional SDC without the ``out_data`` output
delays and with a false path from a port that does not exist, and the
read-back given the shift SDC with ``scan_en`` held at the port again, which
must fail on the registers behind the clock gates. All five failed.

Sign-off timed the same layout at +13.5 ps setup (SS) and +15.0 ps hold (FF)
in functional mode, and +255.7 ps and +13.1 ps in shift mode, on its own
extraction (top-eco1-signoff-1).

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block (Interface, Resets).

================  =======================  =====================================================
Reset             Minimum width            First accepted input after release
================  =======================  =====================================================
``rst_n``         4 ``ring_clk`` cycles,   a start in cycle E+4, where E is the first rising
                  both clocks running      ``clk`` edge that sees ``rst_n`` high
``ring_rst_n``    4 ``ring_clk`` cycles,   ring bytes from cycle F+2 are forwarded, and a frame
                  both clocks running      whose byte 0 is in cycle F+3 or later can be
                                           executed, where F is the first rising ``ring_clk``
                                           edge that sees ``ring_rst_n`` high
================  =======================  =====================================================

A start or valid candidate before cycle E+4 is ignored and not counted. After
either reset the two halves of the crossing wait for each other. An access
that starts within 8 ring cycles after the later release may be refused, and
a later one is not refused for the reset. If ``ring_rst_n`` falls in ring
cycle r, a frame whose byte 7 is in cycle r-1 or earlier is executed, one in
cycle r is executed whole or not at all, and a later one is not executed
until the release. The compute domain keeps its calibration through a ring
reset, so software need not read it back or reload it.

Calibration and the register ring
---------------------------------

The block is one node of the register ring and forwards the ring with a
fixed latency of 16 ring cycles (Interface, Register ring). Its node address
is 0x52 from release 1.5 and 0x50 in releases 1.0 to 1.4, and a 1.5 block
forwards a frame for 0x50 as it came. Software loads ``ANNULUS_MIN``,
``ANNULUS_MAX`` and the four calibration groups of every tile before data
taking (Interface, Register map), and names the group of each region with
``cand_region``. Until it does, every weight is zero.

From 1.5 a read of an address in a tile's range that holds no register is
answered with zero data and no error, so a read-back can sweep a tile's whole
window (0x000 to 0xFFF). Releases 1.0 to 1.4 answer such a read with the
error flag. In every release a write to such an address or to a counter, and
any access to tile selects 12 to 15, is answered with the error flag and
changes nothing.

Scan
----

There are 52 chains. ``puw_top_chains.tsv`` gives each chain's ports, length,
output polarity, clock and first and last flop. ``make handoff`` traces them
from the hand-off netlists, port to port, and takes the clock of each chain
from its first and last flops back to a clock port. The trace fails on a chain
that forks or breaks, or whose first and last flops are not on the same one
of the level's clocks.

The table gives 1.4's chains (``puw_top_chains.tsv`` of handoff-1.4-1). A
tile's six spare flops lie on its chains 4t+1 and 4t+2, three on each, and
the top's fourteen on chains 48 to 51, five, four, four and one (What
changed in 1.4).

==========  =====================  ======  ========  ============  =====
Chains      Through                Length  Output    Clock         Count
==========  =====================  ======  ========  ============  =====
4t, 4t+3    tile t                 1,560   true      ``clk``       24
4t+1, 4t+2  tile t                 1,563   inverted  ``clk``       24
48          top compute registers  908     true      ``clk``       1
49          top compute registers  907     inverted  ``clk``       1
50          top compute registers  905     inverted  ``clk``       1
51          ring registers         285     inverted  ``ring_clk``  1
==========  =====================  ======  ========  ============  =====

The scan flops' outputs are inverting, so a chain of odd length delivers the
complement of what was shifted in. In functional mode ``scan_en`` must stay
low. For shift, ``scan_en`` is raised and both clocks run at 100 MHz. The
shift constraints give ``scan_en`` and every scan port 4 ns outside the block
against its chain's clock. ``scan_en`` is timed on ``clk`` alone, into every
scan flop and clock gate on ``clk``, and the selects of chain 51 on
``ring_clk`` are held at 1, so ``scan_en`` must be settled at them by other
means, for example by raising it a shift period before the first shift edge. The flops of the two reset synchronizers, which reset asynchronously,
are on no chain.

Power
-----

``VDD`` and ``VSS`` are in the LEF as the block's whole grid, with shapes on
every layer from M1 to M9. The top's mesh runs on M8 and M9 over the tiles,
whose own straps end on M6, and the block is fed from above at bump sites on
M9. The IR figure assumes the following grid,
which ``scripts/bump_sources.py`` derives from the M9 straps of the routed top
and which the top's sign-off configuration takes as its power sources.

==================  ==============================================================
Item                Value
==================  ==============================================================
bump pitch          45 um square grid for each net
pad                 16 um square
VDD bump centres    (22.5 + 45i, 22.5 + 45j) um from the die's lower left corner
VSS bump centres    (45 + 45i, 45 + 45j) um, half a pitch off the VDD grid
bumps on the die    55 VDD and 55 VSS
feed points         75 VDD and 70 VSS, the M9 straps of each bump's net under its pad
==================  ==============================================================

================  ==========================  ================  ================
Level             Static IR drop              Limit             Run
================  ==========================  ================  ================
tile              0.54% (3.8 mV)              1%                tile-eco1-signoff-2
top               1.78% (12.4 mV)             2%                top-eco1-signoff-1
block             2.32%, the two added        3%
================  ==========================  ================  ================

The tile's drop was computed from ideal supplies at its M6 pins, and the top's
from ideal supplies at the feed points above. The integrator's bumps must be
at least this dense and this close to the straps for the figures to hold. The
workload draws 228.1 mW at TT for the whole block (top-eco1-signoff-1; 227.9 mW
in 1.0). In idle (no valid input, a quiet ring, region starts still framed)
the block draws 6.00 mW of 230.8 mW, 2.6% (own check, in the same run).

What was checked
----------------

Both ECO levels passed the whole sign-off run with the release bars:
``SIGNOFF PASS puw_tile-eco1`` (tile-eco1-signoff-2) and ``SIGNOFF PASS
puw_top-eco1`` (top-eco1-signoff-1), in one ``make signoff`` from a clean clone
of commit ``23d0949``, which rebuilt release 1.0 first and reproduced its final
DEFs. Release 1.0's levels passed the same way in tile-signoff-8 and
top-signoff-4. Checks that were not applicable, and the limits of those that
ran, as the sign-off command reported them:

=======================  ===============  =================================================================
Check                    Level            Reason or limit
=======================  ===============  =================================================================
frozen                   tile, top        Passed: against the layouts that the 1.0 sign-off judged, the tile
                                          keeps its pins, outline and placement and its tree but for the
                                          new register, and the top keeps its netlist, placement, pins,
                                          outline and tree.
antenna                  tile, top        Not applicable: the kit has no antenna rules.
rebuilt                  tile, top        Not applicable: no view is listed as rebuilt.
faults                   tile, top        Not applicable: no fault is listed for the run.
lock                     tile, top        Not applicable in the release clone, where the specification's
                                          lock was not at hand; passed in the working checkout on the
                                          same commit.
macros, levels           tile             Not applicable: the tile holds no macro and no hardened block.
lvs                      tile, top        The kit has no LVS deck, so metal and vias were traced to the
                                          cells' pins and no device was extracted. At the top the tiles
                                          were traced to their pins and checked inside at the tile's own
                                          sign-off.
drc                      tile, top        The deck ran on 36 of 96 windows (tile) and 266 of 1,326 (top).
                                          Markers in rules that stock blocks break are not judged.
equiv, rtl               tile, top        Compared with ``scan_en`` at 0, without the scan outputs. The
                                          tile's comparison rests on random cycles for 340 of 18,800 points.
                                          The ECO's netlists are compared with the patched RTL and its
                                          synthesis.
crossings                top              Structure only. Gray coding, pulse widths and data stability
                                          are left to the bench, and the shift mode was not searched.
=======================  ===============  =================================================================

The project's own checks on the same layouts, in the same run: the 52 chains
shift in a scan simulation of the routed netlists, no control output stays
unknown after reset, SLVT cells are 5.9% of 395,071 cells, the bump feed
points match the M9 straps, the block's idle power is 2.6% of full load, and
flat timing with every tile's netlist and parasitics passes on register and
port paths (functional SS setup +6.6 ps on registers, inside a tile, and
+12.5 ps on ports, FF hold +11.5 ps and +15.0 ps; shift SS setup +255.7 ps,
FF hold +9.5 ps).

Known limits
------------

- No mode times ``scan_en`` into the selects of chain 51's 285 ``ring_clk``
  flops. ``scan_en`` has one budget on ``clk``, the crossings between the
  clocks are bounded at one compute period, and a second budget on
  ``ring_clk`` leaves the ``clk`` copy without that bound, which sign-off
  refuses. Timed with a ``ring_clk`` budget they meet every shift check
  (runs, Release 1.6).

- Up to 1.5 the shift SDC holds ``scan_en`` at the scan flops and the tiles
  rather than at the port (Hand-off constraints). The lane gates' ``SE`` pins are
  therefore timed from ``scan_en`` in the read-back, while sign-off holds
  them constant, and an integrator who holds the port instead loses the clock
  of 984 registers in OpenSTA. The flops' pins are named one by one, on a
  line of about 140 kB.
- Hold at FF has 15.0 ps (functional) and 13.1 ps (shift) of margin at sign-off and 15.0 ps (functional)
  and 13.1 ps (shift) in the read-back; a flat session with every tile's
  netlist reads 11.5 ps on register paths and 9.5 ps in shift.
- The two SPEF files are one extraction, as above, and the Liberty models
  leave out the bounds between the clocks. The models were not compared here
  with timing of the netlist, and the SDC was not read back at the typical
  corner.
- In the hand-off GDS of top-signoff-2, 221 of the 222 standard cells used
  under ``puw_tile`` held their shapes twice (not counted again on the release
  GDS, which is merged by the same script): in 3,448 of their 3,585 layers every shape appears
  exactly twice. The tile cell itself matches the tile's own GDS. The copies
  change no geometry, but they make the file larger and a shape count counts
  them twice.
