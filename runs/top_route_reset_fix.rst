Top after the reset fix: scan wires of the far tiles (top-route-10 to top-route-14)
===================================================================================

Three reset cases of the as-built review failed their directed bench trials,
and the RTL of the top was changed for them (Design review, as-built
architecture). The tile's RTL did not change, and its layout is that of
tile-route-6. The top was placed and routed again on each step below, in a
copy of the build outside the checkout; each step was judged at the global
routes, by the routed ECO stage's timing and by ``signoff run --only
slack,clocks,electrical``. Flat timing is the project's own check (``make
check-flat-top``).

=============  ===================================================  ============  ============  ===========
Run            Change                                               GR setup WC   Sign-off SS   Sign-off FF
                                                                                  setup         hold
=============  ===================================================  ============  ============  ===========
top-route-10   old RTL, scan outputs repaired on the global         +32.7 ps      +41.3 ps      +8.1 ps
               routes against a deadline 30 ps early
top-route-11   RTL with the reset fix, as top-route-10              -33.7 ps      -17.0 ps      -6.2 ps
top-route-12   scan inputs in the same margin, ECO hold margin      -31.6 ps      n/a (ECO      n/a
               15 ps                                                              failed)
top-route-13   ECO rounds, setup margin 3 ps, port reference of     -31.6 ps      -10.5 ps      +13.0 ps
               each corner
top-route-14   repeaters on the tiles' scan wires, tile views from  +19.4 ps      +13.5 ps      +13.1 ps
               sign-off's extraction
=============  ===================================================  ============  ============  ===========

top-route-10
------------

Flat timing with every tile's netlist read ``scan_out[41]`` at -0.6 ps at SS
on top-route-9, 30 ps below the top's own timing with the tile's views. The
global-route stage now repairs the tiles' scan outputs against a deadline
30 ps early. On the old RTL that gave sign-off setup +41.3 ps (was +7.6 ps)
and flat port setup +42.4 ps.

top-route-11 and top-route-12
-----------------------------

The changed RTL placed differently (placed timing -45.4 ps against +59.7 ps,
wire length +7%). Sign-off failed::

  fail setup/func/SS: -0.016995 ns (at least 0), scan_in[42] to u_tile[10].u_core/scan_in[2]
  hold/func/FF: -0.0042 ns, cand_chg_data[253] to u_lane[5].u_strip.chg_data_q[13]

Adding the scan inputs to the margin left the far tiles' scan ports 31.6 ps
short at the global routes, where the repair stopped ("unable to repair all
setup violations") with sizing alone. The ECO stage then read -9.7 ps at
``scan_out[36]`` and reached -1.0 ps, so it failed.

top-route-13
------------

ECO rounds (each on a new extraction) took the stage's own reading to +1.4 ps,
but sign-off read -10.5 ps on ``scan_in[46]`` into tile 11. With both corners
in one session the SDC's reference register stood 18 ps earlier than the one
sign-off chooses at SS alone. With each port delay restated against its own
corner's reference, the stage read -12.75 ps there, 2.2 ps from sign-off. The
ECO adds no buffer to the scan nets, so it could not mend the path.

The path showed the cause::

  scan_in[46] (in)                       0.8008
  max_length5154/Y (BUFx6f_ASAP7_75t_SL)  0.8223
  ... 20 more BUFx12f, each 18 to 24 ps
  rebuffer6103/Y (BUFx12f_ASAP7_75t_SL)   1.2416
  u_tile[11].u_core/scan_in[2]           1.2425

Placement and repair had laid a buffer every 20 um over the 470 um run, and
their own delay was most of the 455 ps. In a session on the global routes of
top-route-13, taking out every buffer of these paths but the port's own moved
``scan_in[46]`` from -43 to +68 ps but left 83 slew violations; a BUFx16f every
120 um at most gave +105 to +201 ps on the far tiles' ports with 5 slew
violations left to the repair.

top-route-14
------------

``flow/top/scan_repeaters.tcl`` now rebuilds the 96 scan wires that way on the
global routes (615 chain buffers out, 152 repeaters in), and the scan inputs
are padded for hold there with a 50 ps margin, since the ECO adds no buffer
to them. The tile's views are written from the ECO stage's OpenRCX extraction.

========================  =========  ======================================================
Figure                    Value      Where
========================  =========  ======================================================
GR setup WC / hold BC     +19.4 /    global-route stage
                          +8.8 ps
ECO first round           +30.7 /    cand_start[7] to region_q[1]; ring_in_data[2]
                          +8.2 ps
ECO closed (round 3)      +12.5 /    cand_start[6] to region_q[1]; ring_in_data[4]
                          +15.0 ps
Sign-off setup SS         +13.5 ps   slack, clocks and electrical pass
Sign-off hold FF          +13.1 ps
Flat func SS              +12.5 ps   ports (cand_start[6]); registers +18.0 ps
Flat func FF hold         +11.5 ps   registers; ports +15.0 ps
Flat shift                pass       setup +255.7 ps, hold +9.5 ps
Held scan nets            526 of     2 routed again on M6 and M7 after a resize
                          528
========================  =========  ======================================================

The hold repair of the ECO took setup from +30.7 to +12.5 ps on the candidate
inputs, where its buffers sit. The run that is signed off rebuilds this
layout from a clean checkout (see the sign-off record).
