Verification
============

The block is verified at its ports against a reference model written from the
Interface document. The model (``model/puw_model.py``) fixes the arithmetic
and the lane rules bit-exactly and has its own tests. It writes the vectors in
``tests/cases``, which the testbench reads in its random run to cross-check
its own copy of the arithmetic (``tb/puw_ref_pkg.sv``) before driving them
through the design.

The testbench ``tb/puw_tb.sv`` drives the candidate lanes as the regionizer
would and the ring as its master would. It checks ``out_start``,
``out_valid`` and ``out_data`` in every cycle of every lane, and every byte and
strobe at ``ring_out``. The tile is tested where it stands, in all twelve
copies.

Runs
----

==================================  =================================================================
Run                                 What it checks
==================================  =================================================================
``+test=workload``                  every register of every tile loaded over the ring, then
                                    80 back-to-back regions on all lanes, clustered so that pair
                                    distances reach every leading-one position and mantissa;
                                    gives the region interval and the power window
``+test=random``                    the model's vectors, then empty, full, saturating, extreme and
                                    clustered regions in all four groups, back to back
``+test=gaps``                      gaps of 13 and 20 cycles, random gaps, an isolated region
``+test=counters``                  ignored starts at every offset and strays of each kind, also on
                                    sleeping tiles, with all 24 counters read back
``+test=ring``                      every register of tiles 0 to 5 written and read with a value
                                    and its complement at the minimum frame spacing, unmapped tiles
                                    and registers, writes to counters, truncated, long and
                                    gap-less frames, frames for other nodes
``+test=live_calibration``          group and annulus writes during traffic, with the
                                    either-value window of the Interface document
``+test=compute_reset``             compute reset in mid-traffic with the exact output cut, starts
                                    in cycles E+3 and E+4, ring accesses refused during the reset
``+test=ring_reset``                ring reset while a read and a long strobe run pass, exact cut
                                    of ``ring_out``, first executable frame, traffic carrying on
``+test=idle``                      empty regions framed on every lane, then no starts at all
``+test=idle_reset``                reset while idle, calibration read back as zero, every register
                                    of tiles 6 to 11 swept, a stray on an idle tile
``+test=random +seed=2``            the random run with other traffic
``+test=live_calibration +seed=2``  the live calibration run with other timing
==================================  =================================================================

Every run prints ``FIGURE latency_cycles`` with the largest latency it saw,
and ends in ``BENCH PASS`` or ``BENCH FAIL``. The workload and random runs
also fail unless their stimulus reached every dR2 scale, every close slot
pair and every group and bin on every lane. All twelve runs take about 3 s in
Verilator and pass there and in the four-state simulator.

Results
-------

============================  ===============================  ==========================
Check                         Result                           Run
============================  ===============================  ==========================
bench, both levels            12 of 12 runs pass               tile-signoff-6, top-signoff-2
region interval               12 cycles                        ``+test=workload``
largest latency               32 cycles                        every run
coverage                      100% of lines and branches       tile-signoff-6
mutants, tile                 93% killed, 95% in control       tile-signoff-6
mutants, top                  93% killed, 95% in control       top-signoff-1
gate-level bench              24 of 24 items pass              tile-signoff-6
============================  ===============================  ==========================

Known gaps
----------

These were reasoned about and not tested, or survive as mutants:

- Refusal because an earlier access is still unanswered, and a missed
  deadline, cannot be provoked at the ports in normal operation. The tile
  always answers two cycles after a request.
- A ring reset during a write, and a compute reset while an access is in
  flight, are not run.
- The counters' wrap at 2^16 and a counter read in the cycle of an event are
  not run.
- A mutant that inverts the tile's registered "lane has an event" term
  survives. It only keeps the tile's clock gate open while idle, which no port
  shows. The idle power check would show it once the clock tree is built.
- A mutant that holds a strip's data clock gate open survives for the same
  reason.
- A mutant that holds one calibration bus stage's answer-valid from one tile
  high survives. Only one access is ever outstanding and the node answers at a
  fixed cycle, so a port-level test has not shown a difference.

Own checks
----------

The sign-off command covers the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout and the decks. Our own
scripts cover the rest, and each was seen to fail on a bad input
(``make check-selftest``):

- scan shift through every chain of a netlist, with its length and polarity;
- a four-state reset simulation in which no output is unknown after reset;
- SLVT share of the cells;
- idle power against full load at TT, 0.7 V, 25 C;
- utilization, clock insertion and skew of the tile at each corner;
- flat timing of the top with each tile's netlist and parasitics;
- the top's bump feed points against its M9 straps.
