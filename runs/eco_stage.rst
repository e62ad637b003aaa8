Routed ECO stage at both levels (eco-1)
=======================================

Both levels now go route, ECO, final. The ECO stage times the routed
database as sign-off does. A level that meets the stage's margins (setup 0 ps
at SS, hold 5 ps at FF) passes on as a byte copy of its routed database;
otherwise the stage repairs setup and hold on the routed database and routes
again only the nets whose pins changed or moved. All runs in this record were
made on copies of the routed tile-route-6 and top-route-9 (the layouts of
tile-signoff-6 and top-signoff-2), outside the shared build.

Why the flow's routed timing disagreed with sign-off
----------------------------------------------------

We timed both levels in the router with sign-off's own parasitics, then
changed one thing at a time. Five causes were found:

- The old ECO session timed with no wires at all. The router's extraction
  hands its result to the timer only by way of a SPEF file or an option that
  the session did not give, so the ECO read pin loads alone (top hold at FF -26.3 ps
  against sign-off's +8.1 ps).
- The router's extractor reads about 12% more capacitance than sign-off's
  (median ratio 0.88 over all nets, resistance within 1.5%). On the same
  session the tile's worst setup path read +9.2 ps with it and +18.0 ps with
  sign-off's. The flow's final report of the tile had the same +9.1 ps. The
  ECO stage therefore extracts the routed DEF with OpenRCX and the kit's via
  resistance, as sign-off does, and its SPEF equals sign-off's net for net.
- The router times an output delay's reference pin as a capturing clock
  (early arrival with reconvergence credit for setup, late for hold), while
  sign-off's timer takes the pin's late arrival for ``-max`` and its early
  arrival for ``-min``. With sign-off's parasitics, scan_out[41] of the top
  read -15.1 ps at SS against sign-off's +29.3 ps, and scan_out[2] of the tile
  +7.6 ps of hold at FF against +19.7 ps. The stage restates each such delay
  against the clock's edge, less the reference's arrival, which gives +27.8 ps.
- The SDC's port budgets count from the register nearest the mean clock
  arrival, which it finds on the parasitics at hand. Read before the SPEF (as
  the top's final timing did), the reference fell on an unwired tree, and the
  top's scan_in[44] read +16.8 ps against +9.1 ps. The SPEF is now read before
  the SDC and again after it, so that its set_load lines are timed too.
- With both corners in one session, the SDC chooses one reference register
  for both, where sign-off chooses one a corner. This leaves up to 1.5 ps at
  the top's SS setup.

The RC rules (one model in the kit), derates, clock propagation and driving
cells were the same on both sides. A further 0.5 ps on the tile's setup path
was not traced; sign-off reads Liberty copies of the sequential cells whose
clock gates lose their ``when`` conditions, which the flow does not.

Correlation
-----------

Functional mode, setup at SS and hold at FF, in ps. The endpoints are those
of sign-off unless named.

=====  =====  ============  ======  ========  ==========  ==========================================
Level  Check  Flow figure   Before  Sign-off  Difference  Worst endpoint (flow, where it differs)
=====  =====  ============  ======  ========  ==========  ==========================================
tile   setup  ECO session   +27.0   +18.5     +8.5        scan_in[1] to lane_chg_data_q[14]/SI
tile   hold   ECO session   -4.1    +10.2     -14.3       rst_n to reset_n_q/D
top    setup  ECO session   +44.9   +7.6      +37.3       cand_start[1] to u_lane[1] slot_q[0]/D
top    hold   ECO session   -26.3   +8.1      -34.4       scan_in[32] to u_tile[8] scan_in[0]
tile   setup  final report  +9.1    +18.5     -9.4        same endpoint
tile   hold   final report  +8.3    +10.2     -1.9        lane_chg_data_q[30] to scan_out[3]
top    setup  final timing  -0.3    +7.6      -7.9        cand_start[11] to u_lane[11] region_q[0]/D
top    hold   final timing  +8.6    +8.1      +0.5        same endpoint
=====  =====  ============  ======  ========  ==========  ==========================================

=====  =====  ============  =====  ========  ==========  =======================================
Level  Check  Flow figure   After  Sign-off  Difference  Worst endpoint (flow, where it differs)
=====  =====  ============  =====  ========  ==========  =======================================
tile   setup  ECO stage     +18.0  +18.5     -0.5        same endpoint
tile   hold   ECO stage     +10.2  +10.2     0.0         same endpoint
top    setup  ECO stage     +9.1   +7.6      +1.5        same endpoint
top    hold   ECO stage     +8.1   +8.1      0.0         same endpoint
tile   setup  final report  +18.0  +18.5     -0.5        same endpoint
tile   hold   final report  +9.7   +10.2     -0.5        same endpoint
top    setup  final timing  +7.7   +7.6      +0.1        same endpoint
top    hold   final timing  +8.1   +8.1      0.0         same endpoint
=====  =====  ============  =====  ========  ==========  =======================================

Sign-off's endpoints: tile setup u_weight.slope_pt_q[1] to
u_weight.product_pt_q[14]/D, tile hold cal_req_wdata[24] to
u_cal.wdata_q[24]/D, top setup scan_in[44] to u_tile[11].u_core/scan_in[0],
top hold ring_in_data[2] to u_ring_node.data_q[2]/D.

Pass-through
------------

Both levels met the margins and passed on unchanged. The ECO databases are
byte copies of the routed ones, and the final stage's DEF, database, netlist,
SPEF and SDC have the same SHA-256 as those of the shared build:

===========  ==================  ==================
File         tile                top
===========  ==================  ==================
DEF          30ec6e7fdf86bde7    dcfee3df786bdf1a
database     4e8fa2eae21fbd9e    5081182f09b6c1d0
SPEF         eb3c2c9fb0a4dfa6    c355c381104e26d3
netlist      c9a6bcbe0e3dc4da    37c0910ceb5f89f0
===========  ==================  ==================

The GDS files differ only in the dates of their BGNLIB and BGNSTR records,
which the GDS writer stamps at each run (223 records in the tile, 259 in the
top), and strmcmp finds their geometry equal. The top's picture differs only
in its PNG date chunks; its pixels are equal. The tile's views were not
rebuilt, since their stamp saw the same final DEF and SPEF. The final report
of the tile now reads its timing on the ECO stage's parasitics, so its
report files changed.

Repair
------

A hold margin of 15 ps at the top (8.1 ps before) gave 113 ends to repair,
and the repair inserted 109 hold buffers:

::

  ECO: 228 nets with new or moved pins routed again
  ECO: router markers left: 0
  ECO after: setup WNS slow 9.1 ps, TNS 0.0 ps, scan_in[44] to u_tile[11].u_core/scan_in[0]
  ECO after: hold WNS fast 15.1 ps, TNS 0.0 ps
  Held wires: 849 of 849 nets unchanged
  Held wires: 228 nets routed again, 6 other nets with shifted wires

Sign-off's ``slack`` check on the repaired and finished top read setup +6.1 ps
at SS and hold +15.06 ps at FF (functional mode), so the stage read setup
3.0 ps better than sign-off after the repair. The same margin on the tile
(10.2 ps before) inserted 27 buffers, routed 60 nets again and left hold at
+15.5 ps, and a setup margin of 25 ps on the tile (18.0 ps before) resized
four cells, routed 17 nets again and reached +25.0 ps. Setup and hold were
otherwise unchanged in each case, and the repeated top run gave the same DEF.

The first hold repairs buffered ends that already met the margin: 3,835
buffers for 3 ends under a 10 ps margin, and setup then fell to -8.0 ps at an
output. The repair now pads only the ends that miss the margin.

Run times
---------

On 4 threads for the timing sessions and 8 for the routing: the ECO stage
took 34 s for the tile and 23 s for the top when passing through, and 60 s
(top) and 104 s (tile) with a hold repair.

Open
----

- The detailed router shifts a few neighbouring wires to make way (6 nets at
  the top, 2 at the tile, besides the nets it was asked to route). The scan
  nets are held and checked, other nets are not.
- A hold or setup miss on a scan path is not repaired, since the scan nets
  are left untouched. The stage fails after its repair if such a miss is
  below zero.
- Sign-off was not run on the repaired tile, nor on any repair beyond the
  top's 15 ps hold margin.

Rounds and the reference of each corner (eco-2)
------------------------------------------------

On the top after the reset fix (top-route-12 and top-route-13) one ECO round
was not enough: a repair found on the routes' estimates gave back part of its
gain once routed again (+1.1 ps in the repair, -4.7 ps once routed, +1.4 ps
after a second round). The stage now runs up to three rounds, each on a new
OpenRCX extraction of the database that the round before left, and fails
only if the last still misses. The top's setup margin is 3 ps.

On that layout the stage read the far tiles' scan inputs 20 ps better than
sign-off. With both corners loaded, the SDC chose as its reference the
register nearest the mean at both corners at once, which stood 18 ps earlier
than the register that sign-off chooses at SS alone. Each port delay against
a reference pin, input or output, is now restated against the register
nearest the mean clock arrival of the corner that judges it (SS for ``-max``,
FF for ``-min``), as the sign-off command's SDC helper measures it. The stage
then read -12.75 ps on ``scan_in[46]`` into tile 11, against sign-off's
-10.5 ps.

A held scan net may now be routed again when the repair resizes a buffer on
it, as long as it keeps its pins and gains at most 2 um of wire a pin off M6
and M7 (``check_held_wires.py --layers``); the check fails when that allowance
is taken away, as it did on the first try (20 nets). The scan nets still get
no new cell.

On top-route-14 the stage repaired twice and closed in the third round:

::

  ECO round 1 before: setup WNS slow 30.7 ps, hold WNS fast 8.2 ps
  ECO round 2 before: setup WNS slow 12.5 ps, hold WNS fast 14.8 ps
  ECO round 3 before: setup WNS slow 12.5 ps, hold WNS fast 15.0 ps
  ECO round 3: setup and hold meet their margins (3 and 15 ps), nothing repaired
  Held wires: 526 of 528 nets unchanged, 2 routed again on M6,M7

Sign-off then read setup +13.5 ps at SS and hold +13.1 ps at FF: 1.0 ps and
1.9 ps from the stage's own figures.
