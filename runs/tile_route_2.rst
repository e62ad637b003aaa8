Tile to GDS at 58% utilization (tile-route-2)
=============================================

Why
---

The signed-off tile of tile-route-1 measured 60.8% utilization after routing,
against the specification's 58%. The outline had been sized from the
netlist's cells with their scan twins (4,612 um2), and the clock tree, hold
buffers and timing repair then added 5% (4,854 um2 routed). The global route
of that tile also showed 4,210 gcell edges over the router's derated capacity,
whose cause had not been found.

Change
------

The outline script multiplies the cell area by ``TILE_AREA_GROWTH = 1.05``,
the growth that tile-route-1 measured, before it sizes the core. Nothing else
changed: same netlist, constraints, placement scripts and tree settings.

Result
------

``make final-tile views-tile`` from a clean build folder, four threads for the
layout stages and eight for the views.

==============================  ===================  ===================
Figure                          tile-route-1         tile-route-2
==============================  ===================  ===================
die (um)                        37.206 x 224.640     38.070 x 230.310
core (um)                       36.126 x 223.560     36.990 x 229.230
utilization, routed             60.8%                58%
placed setup WNS, SS            +22.6 ps             +46.1 ps
gcell edges over capacity       4,210                10
clock insertion, SS (tree)      195 to 209 ps        206 to 222 ps
routed setup WNS, SS            +30.7 ps (sign-off)  +19.6 ps (flow)
routed hold WNS, FF             +8.1 ps (sign-off)   +7.1 ps (flow)
router violations               0                    0
routed cells, no fill or taps   31,555 (placed)      31,185
==============================  ===================  ===================

The congestion of tile-route-1 came from the 2.8 points of utilization over
target: at 58% the router's first pass is short by 29 tracks and the last by
10, all with free tracks left.

The fast view's own hold slack is +1.9 ps at the tile's ports, which is what
the top sees across the tile's edge.
