Top at the 58% tile: scan ports across the die (top-route-2 to top-route-7)
===========================================================================

The top was rebuilt on the views of the 58% tile (tile-route-2, then
tile-route-4). The die follows from the tile: 508.140 by 254.070 um, channels
of 2.538 um, a west block of 20.952 um. The bump feed points of the sign-off
configuration were written again from the new die's M9 straps (75 VDD and 70
VSS points on a 45 um grid).

Timing in this record is the project's own, one corner a session on the
flow's extraction with the SDC read after the parasitics, as sign-off reads
it; runs with "(ECO)" are after the routed ECO stage.

===========  ===========================================  ===========  ==========
Run          Change                                       SS setup     FF hold
===========  ===========================================  ===========  ==========
top-route-2  new outline, repair margin 80 ps              -19.7 ps     +6.5 ps
top-route-2  routed ECO, whole repair (ECO)                -18.3 ps     n/a
top-route-3  scan setup untimed in func mode (dropped)     +15.4 ps     +4.0 ps
top-route-4  far tiles' scan wires twice as wide (a)      +106.9 ps    -39.1 ps
top-route-4  routed ECO, whole repair (ECO)                -36.5 ps     +4.7 ps
top-route-4  routed ECO, hold only (ECO)                   -73.5 ps     +5.8 ps
top-route-5  hold repair on the global routes              -66.5 ps     +16.6 ps
top-route-6  tile scan budgets from the measured wire      -28.7 ps     +16.3 ps
top-route-7  scan outputs repaired for 120 ps more         -59.2 ps     -3.8 ps
===========  ===========================================  ===========  ==========

(a) read on the router's own extraction of the routed database; the finished
top's extraction and sign-off read these wires far slower (top-route-5).

top-route-2
-----------

Only the tiles' scan ports missed, in functional mode, where the
specification gives them 40% of the period outside::

  scan_out[28] (output)                    847.32  867.05  -19.73 (VIOLATED)
  scan_out[25] (output)                    847.32  859.78  -12.46 (VIOLATED)
  u_tile[11].u_core/scan_in[3] (puw_tile) 1044.38 1050.90   -6.53 (VIOLATED)

From tile 7's scan output the path crosses 300 um of the south strip and
climbs the west edge through nine BUFx2 and BUFx3, 40 to 55 ps each: 360 ps of
wire against the 342 ps left after the tile's own 106 ps. A routed ECO
(the router's repair on its own extraction) gained 1.4 ps.

top-route-3 (dropped)
---------------------

Taking the setup of the scan ports out of functional mode met timing, but the
specification's limits give those ports 40% of the clock in functional mode,
so that constraint was withdrawn and the ports stay timed.

top-route-4
-----------

The nets of the scan paths of tiles 4 to 11 (571 nets with their repeaters)
route on M6 and M7 at twice the layer's width, which halves their resistance;
the nearer tiles keep the normal width. The tile chains' ports on the west
edge moved down to the 40 um above the south strip. Global route showed 2
tracks of overflow, and the routed design met setup with 107 ps to spare.

Hold at FF then missed on the scan inputs of tiles 0 and 1, whose wires are
short: the tile captures 97 ps after its clock pin, and the inputs arrive at
the mean clock arrival plus 16 ps of buffer. The estimate at the clock tree
had them at +10 ps.

The routed ECO fixed hold but lost the wide wires' gain: its repair starts
with a detailed route of its own, after which its extraction read the far
scan paths at -73 ps, and it then rebuffered them. Limited to hold it kept the
-73 ps.

top-route-5: the finished top against sign-off
----------------------------------------------

The ECO stage was taken out of the chain, and hold is repaired once more on
the global routes, where the clock tree's real wires exist (margin 20 ps). The
finished top then read, in its own single-corner timing and in sign-off's
``slack`` check (``--only slack,parasitics``)::

  fail setup/func/SS: -0.054471 ns, scan_in[37] to u_tile[9].u_core/scan_in[1];
       27 of 7772 endpoints miss
  fail output_setup/func/SS: -0.03663 ns, u_tile[7].u_core/scan_out[3] to scan_out[31]
  hold: +14.7 ps

The router's own extraction had read the wide wires 120 ps faster than the
finished top's extraction and sign-off did, so the wide wires were dropped.
The worst input path showed where the time went: inside the tile, the scan
input passes its port buffer and four hold buffers (166 ps at SS) before the
chain's first flop. The tile's budget had asked scan inputs to arrive no
earlier than the mean clock arrival, so the tile paid for hold that the top's
long wires already give.

top-route-6: tile scan budgets from the measured wire
-----------------------------------------------------

The tile's scan budgets were set again from the measured top (tile-route-5):
scan inputs arrive 85% into the period and at least 60 ps after the mean
clock arrival, scan outputs are due 85% before the end. The tile's view then
gives the top 115 ps more on every scan input (setup -132 ps at the pin, was
-16) and 37 ps more on every scan output (clock to output 275 ps, was 312).
The top adds hold delay only where its wire is short.

==========================  ==================  ==================
Figure (top, own timing)    top-route-5         top-route-6
==========================  ==================  ==================
SS setup, all               -66.5 ps            -28.7 ps
SS setup, scan ports out    -0.9 ps             +20.1 ps
FF hold                     +16.6 ps            +16.3 ps
endpoints missing           27 in, 3 out        15 scan outputs
==========================  ==================  ==================

What is left are the scan outputs of tiles 5 to 11::

  u_tile[8].u_core/clk  219.9          (top clock at the tile's pin)
  u_tile[8].u_core/scan_out[0]  495.2  (the tile's 275 ps)
  nine BUFx3 along the south strip and up the west edge   376 ps
  scan_out[32]  871.2  against  842.5  (mean clock arrival 329 ps + 891 - 27 - 356)

The tile's registers are clocked 97 ps after the mean of the top's own
registers, because the top's tree balanced the tiles with the gated strip
registers, while the ungated registers of the top come earlier.

top-route-7 (dropped)
---------------------

One more setup repair after the tree with the scan outputs due 120 ps
earlier gave them BUFx12f repeaters, but also repair_design's wire-length
buffers: fifteen stages instead of nine, and the routed miss grew to -59 ps,
with hold at FF at -3.8 ps. It was withdrawn.

top-route-8 and top-route-9: the tile's scan outputs clocked earlier
--------------------------------------------------------------------

The last flop of each of the tile's chains is clocked from its leaf buffer's
input, one level up the tile's tree (tile-route-6). The tile's clock to scan
output fell from 238 to 220 ps at the smallest load, and that flop stays
within the 45 ps that port registers may stand from the mean arrival.

==========================  ==================  ==================
Figure (top, own timing)    top-route-8         top-route-9
==========================  ==================  ==================
hold margin, global routes  20 ps               5 ps
SS setup, all               -3.3 ps             -0.3 ps
worst path                  cand_start[1]       cand_start[11]
scan outputs                met                 met
FF hold                     +15.7 ps            +8.6 ps
==========================  ==================  ==================

In top-route-8 the worst path was no longer a scan port but a candidate input
that carried seven hold buffers, two of them from the repair on the global
routes at 20 ps of margin; at 5 ps the miss fell to 0.3 ps in the project's
own timing. Sign-off's reading of the same top is in top-signoff-2.
