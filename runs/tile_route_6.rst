Tile with early scan outputs (tile-route-6)
===========================================

Change
------

After the clock tree, the last flop of each scan chain is taken off its leaf
clock buffer and onto that buffer's input, one level up the tile's tree
(tile clock repair script), before timing repair. Nothing else changed from
tile-route-5.

Result
------

==============================  ===================  ===================
Figure                          tile-route-5         tile-route-6
==============================  ===================  ===================
routed setup WNS, SS (flow)     +19.2 ps             +9.1 ps
routed hold WNS, FF (flow)      +8.9 ps              +8.3 ps
clock to scan_out, SS, min      238 ps               220 ps
scan_in setup at the pin, SS    -132 ps              -126 ps
clock slew at registers, TT     32.7 ps              52.1 ps
==============================  ===================  ===================

The four chain ends now hang on nets that also drive leaf buffers, which
raised the worst clock slew at a register to 52 ps at TT, under the
specification's 60 ps. Sign-off's figures are in tile-signoff-6.
