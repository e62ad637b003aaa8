Tile with the scan enable tree sized (tile-route-4)
===================================================

Change
------

After the clock tree and its timing repair, the tile's clock repair script
walks the scan enable tree from the ``scan_en`` port through every buffer and
inverter, and raises each one that drives eight loads or more to a drive of 4.
It found 200. The last detailed placement follows, and routing starts from
there. Nothing else changed from tile-route-2.

Result
------

``make final-tile views-tile``, four threads for the layout stages and eight
for the views.

==============================  ===================  ===================
Figure                          tile-route-2         tile-route-4
==============================  ===================  ===================
placed setup WNS, SS            +46.1 ps             +46.1 ps
routed setup WNS, SS (flow)     +19.6 ps             +24.9 ps
routed hold WNS, FF (flow)      +7.1 ps              +4.6 ps
routed cells, no fill or taps   31,185               31,194
router violations               0                    0
driver of the root gate's SE    INVx2                INVx4
tile view, fast: hold WNS       +1.9 ps              -0.1 ps
==============================  ===================  ===================

The fast view's hold figure is the tile's own, timed from constraints without
driving cells, so its input ports switch ideally; the top times those ports
through its own cells. Sign-off's figures are in tile-signoff-4.
