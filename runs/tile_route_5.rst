Tile with scan budgets from the measured top (tile-route-5)
===========================================================

Why
---

The top's scan paths to the far tiles missed setup at SS (top-route-5). Inside
the tile, each scan input passed its port buffer and four hold buffers, 166 ps
at SS, before the chain's first flop: the tile's constraints let scan inputs
arrive as early as the mean clock arrival, so the tile's hold repair added
delay that the top's long wires already give. Each scan output left the tile
138 ps after its flop's clock (a SDFHx1 at 71 ps of slew and a BUFx2), with
89 ps of slack against the 70% budget, which the flow had no reason to spend.

Change
------

The tile's functional constraints now take the scan budgets from the measured
top wire (about 0.9 ps a micron, up to 460 um): scan inputs arrive 85% into the
period and at least 60 ps after the mean clock arrival (both modes), scan
outputs are due 85% before the end.

Result
------

``make final-tile views-tile``, four threads for the layout stages.

==============================  ===================  ===================
Figure                          tile-route-4         tile-route-5
==============================  ===================  ===================
routed setup WNS, SS (flow)     +24.9 ps             +19.2 ps
routed hold WNS, FF (flow)      +4.6 ps              +8.9 ps
routed cells, no fill or taps   31,194               31,079
scan_in setup at the pin, SS    -16 ps               -132 ps
scan_in hold at the pin, SS     +79 ps               +180 ps
clock to scan_out, SS           312 ps               275 ps
==============================  ===================  ===================

The pin figures are the slow view's, at the smallest slew and load. The top
gains 115 ps on every scan input and 37 ps on every scan output, and takes
on the hold delay of its nearest tiles. Sign-off's figures are in
tile-signoff-5.
