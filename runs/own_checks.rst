Own checks: flat port timing, the block's idle power, slice placement (checks-1)
================================================================================

These are the project's own checks that sign-off does not make. This record
gives how each was made to measure what the specification asks, on which
layout, and what it read before the signed-off run. The figures of that run
are in its own record (signoff_release.rst).

Flat timing of the port paths
-----------------------------

The flat check times the top with every tile's netlist and parasitics in one
session. It used to judge register paths only, because the SDC's reference
for port budgets, the register nearest the mean clock arrival, was taken over
every register of the flat netlist, 77,577 of them, while the specification
counts over the top's own registers (2,709, as sign-off does with the tiles
as blocks). The check now writes a copy of the port constraints in its folder
whose reference is the register nearest the mean of the top's own registers,
and judges register and port paths in both modes, setup at SS and hold at FF.
The reference before and after, on top-route-9:

======  ============  ========================================  ========================================
Corner  Clock         Before (all registers)                    After (the top's own registers)
======  ============  ========================================  ========================================
SS      clk           382.5 ps, u_tile[10] neu_data_q[2]        357.9 ps, u_lane[8] chg_data_q[15]
FF      clk           269.8 ps, u_tile[5] neu_data_q[259]       242.4 ps, u_lane[0] data_q[45]
SS, FF  ring_clk      64.7 / 42.1 ps                            the same (no tile register)
======  ============  ========================================  ========================================

With that reference the old -18.7 ps input paths passed (+8.4 ps), and
``scan_out[41]`` read -0.6 ps at SS, which led to top-route-10.

The check then read the router's extraction, 12% above sign-off's in
capacitance, and the router's own handling of a reference pin (ECO record,
eco-1). It now reads the ECO stage's OpenRCX extraction of both levels and
restates port delays as the ECO stage does. On one layout of top-route-13 it
then agreed with OpenSTA (``FLAT_TIMER=sta``) within 0.5 ps on all 126 paths
that both reported, and with sign-off within 0.5 ps on the top's own paths.
Paths into and out of the tiles differ from sign-off by about 3 ps, because
sign-off's tile views were then written from the router's extraction; the
views now come from the OpenRCX extraction too.

On top-route-14 the four runs passed: func SS setup +12.5 ps (ports) and
+18.0 ps (registers), func FF hold +11.5 ps (registers) and +15.0 ps (ports),
shift SS setup +255.7 ps, shift FF hold +9.5 ps.

Idle power of the whole block
-----------------------------

``make check-power-top`` simulates the routed top's netlist with every tile
as its routed netlist, from the bench's workload run and its idle run (no
valid input, a quiet ring, region starts still framed), and analyses power
at TT with the top's parasitics and each tile's at its instance. Every tile
is measured from its own activity; the bench gives every lane random
traffic. On top-route-9 with tile-route-6:

==========================  ==========  ==========  ===========  =====================
Part                        Full (mW)   Idle (mW)   Idle/full    Pins annotated
==========================  ==========  ==========  ===========  =====================
Top's own cells             12.071      4.953       41.0%        53,366 of 53,366
Twelve tiles                217.321     0.898       0.4%         133,795 a tile, all
Block                       229.392     5.851       2.6%         limit 15%
==========================  ==========  ==========  ===========  =====================

The windows are the bench's: full load 42,520 to 43,417 ns (about 1,000
cycles of the sustained workload) and idle 254 to 805 ns. In idle the top's
clock tree (2.36 mW) and its ungated flops (2.47 mW, mostly the collectors and
the calibration stages) draw most of what remains; the tiles' root gates stop
each tile at 0.075 mW. A busy idle window, a missing tile in either window and
a missing netlist were each seen to fail the check.

Slice placement
---------------

The scripted registers are held within 1 um of their sites after detailed
placement (check-tile, in CI) and, now, on the routed tile after the tree,
timing repair, routing and the ECO stage (``make check-routed-tile``, part of
``make checks-final-tile``). On tile-route-6 both read 3,112 scripted registers
at 0.000 um from their sites: the slice script gives the registers a firm
placement status, which no later stage moves.

Bad inputs
----------

``make check-selftest-top`` feeds the flat check a netlist with 64 inverters in
front of one strip register (it fails there, at -552.5 ps) and the bump check a
configuration with one VDD feed point moved by 1 um (it fails). The tile's
self-test keeps its five cases (cut chain, stuck capture, lost reset, RTL
reset removed, all SLVT).
