Integration notes
=================

Ergene-PUW is delivered as one hard block, ``puw_top``, with the twelve
region tiles already placed inside it. This page lists what the chip
integrator receives and what the block expects of its surroundings.

Hand-off views
--------------

==========================  ===================================================
View                        Made by
==========================  ===================================================
GDS                         ``make final-top`` (the tile's GDS merged in)
LEF abstract                ``make views-top``
Liberty, slow and fast      ``make views-top``, one session for each corner
netlist with scan           ``make final-top``
parasitics (SPEF)           ``make final-top``
constraints                 ``constraints/puw_top_func.sdc`` and
                            ``constraints/puw_top_shift.sdc``
==========================  ===================================================

The Liberty views are written from constraints without the driving-cell lines,
so a port's arcs do not include the outside driver.

Clocks and modes
----------------

=============  ==========  ===========================================
Clock          Period      Notes
=============  ==========  ===========================================
``clk``        891 ps      functional mode, 10 ns in scan shift
``ring_clk``   10 ns       asynchronous to ``clk``
=============  ==========  ===========================================

Both clocks enter on the west edge. Port budgets count from the mean arrival
of each clock at the block's port registers, so the integrator balances the
block's clock pin against its neighbours as it would a register. In
functional mode ``scan_en`` must be low. In scan shift mode both clocks run
at 100 MHz and ``scan_en`` is high.

Port budgets
------------

=====================  ================  ======================================
Ports                  Budget            Notes
=====================  ================  ======================================
``cand_*``             360 ps outside    the regionizer is adjacent
``out_*``              445 ps outside    10 fF load, the finders sit farther
``ring_*``             4 ns each way     against ``ring_clk``
``rst_n``              asynchronous      bounded at 891 ps to the synchronizer
``ring_rst_n``         asynchronous      bounded at 891 ps to the synchronizer
``scan_*``             40% of the clock  in functional mode, 4 ns in shift
=====================  ================  ======================================

Every port is characterized with a BUFx4 driver and a 5 fF load, except the
outputs above.

Pins
----

The candidate inputs are on the south edge, lane t under tile t. The outputs
are on the north edge, lane t above tile t. Clocks, resets, the ring and the
scan ports are on the west edge.

Resets
------

Both resets may be asserted at any time and are released synchronously
inside the block. Each must be held low for at least four ring cycles with
both clocks running. After the compute reset, the first start is accepted
four cycles after the first clock edge that sees ``rst_n`` high. The
Interface document gives the behaviour of each reset alone.

Calibration and the ring
------------------------

The block is one node of the register ring, at address 0x50. It forwards the
ring with a fixed latency of 16 ring cycles. Software loads ``ANNULUS_MIN`` and
``ANNULUS_MAX`` and the four calibration groups of every tile before data
taking, and names the group of each region with ``cand_region``. Until it
does, every weight is zero.

Scan
----

There are 52 chains. Chains 4t to 4t+3 run through tile t, chains 48 to 50
through the top's compute registers and chain 51 through the ring registers.
The scan flops' outputs are inverting, so a chain's output is the complement
of its input when its length is odd. The chain lengths and polarities are
written by the scan stitching step next to the netlist.

Power
-----

The block is fed on M9. The top's grid runs on M8 and M9 over the tiles,
whose own straps end on M6. The static drop limit of 3% is shared out as 1%
inside each tile and 2% at the top.
