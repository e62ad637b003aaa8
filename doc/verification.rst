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

This page describes release 1.0 and, each in its own section, ECO 1 (a full
weight of 256) and release 1.2 (unit clock gates). ECO 1 leaves ``rtl/``,
``tb/``, ``model/`` and ``tests/`` as released; its changes are the patches
in ``eco/``, which ``make eco1-src`` applies to a copy in
``build/eco1/src/``. Release 1.2 adds ``eco/r12_rtl.patch`` after them, which
``make r12-src`` applies to a copy in ``build/r12/src/``.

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
``+test=gaps``                      gaps of 13 and 20 cycles, random gaps, an isolated region;
                                    from ECO 1 also, on every tile, the directed cases at the
                                    weight's ceiling and regions with a single valid slot
``+test=counters``                  ignored starts at every offset and strays of each kind, also on
                                    sleeping tiles, with all 24 counters read back
``+test=ring``                      every register of tiles 0 to 5 written and read with a value
                                    and its complement at the minimum frame spacing, unmapped tiles
                                    and registers, writes to counters, truncated, long and
                                    gap-less frames, frames for other nodes; from ECO 1 also the
                                    two tiles of each calibration bus stage answering back to back
``+test=live_calibration``          group and annulus writes during traffic, with the
                                    either-value window of the Interface document; from ECO 1
                                    also writes that move weights across the ceiling of 256
``+test=compute_reset``             compute reset in mid-traffic with the exact output cut, starts
                                    in cycles E+3 and E+4, ring accesses refused during the reset;
                                    the reset swept over twelve cycles of a region's output in
                                    dense traffic, with no valid slot left unframed; and a compute
                                    reset while an access of tile 11 is in flight, at four points
                                    and eight phases, with the crossing's toggles at 0 and at 1:
                                    each access answered with its own result or refused, never
                                    with an earlier access's answer or data
``+test=ring_reset``                ring reset while a read and a long strobe run pass, exact cut
                                    of ``ring_out``, first executable frame, traffic carrying on;
                                    and a ring reset swept in 24 phases around the edge that takes
                                    byte 7 of a write, which must not be carried out when the
                                    reset fell in that cycle or earlier
``+test=idle``                      empty regions framed on every lane, then no starts at all
``+test=idle_reset``                reset while idle, calibration read back as zero, every register
                                    of tiles 6 to 11 swept, a stray on an idle tile
``+test=random +seed=2``            the random run with other traffic
``+test=live_calibration +seed=2``  the live calibration run with other timing
==================================  =================================================================

Every run prints ``FIGURE latency_cycles`` with the largest latency it saw,
and ends in ``BENCH PASS`` or ``BENCH FAIL``. The workload and random runs
also fail unless their stimulus reached every dR2 scale, every close slot
pair and every group and bin on every lane. All twelve runs take about 9 s
in Verilator (8.7 s of simulation with the ECO 1 bench in
eco1-function-tile). In 1.0 they passed there and on the netlists
(gate-level bench).

Results of release 1.0
----------------------

From the release runs, tile-signoff-8 and top-signoff-4 (one ``make signoff``
with the release bars in a clean clone of ``bd4d0bc``; runs/signoff_release.rst
and runs/README.rst):

============================  ===============================  ==============================
Check                         Result                           Run
============================  ===============================  ==============================
bench, tile                   15 of 15 items pass (12 runs)    tile-signoff-8
bench, top                    16 of 16 items pass (12 runs)    top-signoff-4
region interval               12 cycles                        ``+test=workload``, both
largest latency               32 cycles                        every run, both
coverage                      100% of lines and branches       tile-signoff-8, top-signoff-4
mutants, tile                 93.3% caught, 95% in control     tile-signoff-8
mutants, top                  93.3% caught, 95% in control     top-signoff-4
gate-level bench              24 of 24 items pass              tile-signoff-8, top-signoff-4
four-state reset (own)        RTL 221 checks, tile netlist     same ``make signoff``
                              201, top netlist 221; 0 unknown
============================  ===============================  ==============================

The mutant figures are sampled afresh in each run: tile-signoff-7, the same
target on an earlier commit, caught 90%.

ECO 1: a full weight of 256
---------------------------

The change (Interface, Weighting, steps 5 and 6): the weight becomes
``w = clamp(W >> 4, 0, 256)`` with the same arithmetic shift, and the
weighted pT stays ``(pT_n * w) >> 8``. So ``w = 256`` returns ``pT_n``
exactly and every ``w`` from 0 to 255 gives 1.0's output. The RTL patch
(``eco/eco1_rtl.patch``) keeps the 8-bit weight of 255 and adds the
register ``weight_full_q`` (``W >> 4 > 255``), which selects the neutral's pT
unchanged in the output stage.

Model (``eco/eco1_model.patch``)
  ``WEIGHT_MAX = 256`` is the ceiling, and ``WEIGHT_MAX_1_0 = 255`` names the
  released one. ``weight`` takes the ceiling as an argument (the module's
  value unless told), ``weight_sum`` gives W before the shift, and a tile's
  ``raw_weight`` gives a neutral's ``W >> 4``. New tests: ``W >> 4`` = 253 to
  257 with their weights, W = 4095 (255) and 4096 (256), the largest
  positive W (65,280, 4,080 after the shift) at 256 and at 255 under 1.0's
  rule, the most negative (-65,025, -4,065); 20,000 random operands, where the
  new weight is 1.0's below the ceiling and 256 at or above it; pT 0, 1, 3,
  4, 255, 256, 1023 and 16383 at w = 256 (the word unchanged) and at w = 255
  (1.0's output); a whole region of twelve valid neutrals through the lane
  model at w = 256, every word leaving unchanged 32 cycles later.

Test data
  The vectors depend on the rule: the generator ``tests/cases/make_vectors.py``
  writes the model's expected words, and 221 of the 1,338 valid neutrals of
  ``random_regions.hex`` reach ``W >> 4 >= 256``, 216 of them with an output
  that ECO 1 changes (the other five have pT 0, which every weight gives
  the same). The data and the generator stay as released, and nothing needs new
  data: the vectors are 1.0's, and both the model and the bench check them
  as such. ``test_vectors_are_current`` regenerates them with the ceiling set
  to 255 and finds them unchanged; ``test_vectors_differ_from_eco1_only_at_full_weight``
  checks that, with the ceiling of 256, a vector's expected word changes at
  exactly those 221 neutrals, to the neutral's own word. The bench's random
  run cross-checks its arithmetic against the vectors with
  ``WEIGHT_MAX_1_0``, counts the same 1,338, 221 and 216 (and fails unless it
  does), and checks the design on the same regions against the new rule.

Bench (``eco/eco1_bench.patch``)
  ``tb/puw_ref_pkg.sv`` computes the new rule (``WEIGHT_MAX = 256``; the
  ceiling is an argument of ``weight``, ``weighted_pt``, ``output_word`` and
  ``word_from_sum``), and the bench checks every output against it as before.
  For each checked neutral the bench keeps the W of the calibration version
  that its output matched, which it knows from what it drove and wrote, and
  tallies the ceiling's cases from it; every run prints the tally (lines
  ``ceiling:``). At w = 256 it also checks that the word left exactly as it
  came, and below the ceiling that the output is 1.0's.

The directed cases, all in existing runs, each counted and required by its
run. Those of the gaps run go to every tile, after the run's own traffic, with
the tile asleep before them: the top's mutants change one tile instance at a
time, so a case on one tile would not reach the others.

==========================================  =========================================  =======================
Case                                        How it is made                             Run, what must be seen
==========================================  =========================================  =======================
``W >> 4`` = 254, 255, 256, 257             group 0, bin 0: a -16, b 16, zL 10, zP 0   ``gaps``: each at least once a tile
                                            and L = 0 (annulus bounds 0) give
                                            ``W >> 4 = 10 + P``; P = 243 to 247
W = 4079, 4080, 4095, 4096                  group 0, bins 1 and 2: a -1, b 16 and      ``gaps``: 4095 and 4096 each at least
                                            zL 15 or 16 give W = 15 + 16P or           once a tile
                                            16 + 16P; P = 254 and 255
largest positive W, 65,280 (4,080)          group 0, bin 3: a -128, b -128, zL 255,    ``gaps``: at least once a tile
                                            zP 255 and pT 1 and 3 (L = 0, P = 0)
pT 1, 3, 4, 255, 256, 1023, 16383 at        one region of twelve valid neutrals        ``gaps``: each pT at w = 256 at least
w = 256 and at w = 255                      holding these pT (and 0, 2, 8191, 16382    twice a tile, at w = 255 once
                                            and one random), full-range eta, phi and
                                            identification bits, twelve valid
                                            charged; sent in group 1 (W 4096,
                                            w 256), 2 (W 4080, w 255) and 3
                                            (W 4097, w 256), back to back
a whole region at w = 256                   the same region in groups 1 and 3          ``gaps``: two regions a tile whose
                                                                                       twelve words all leave unchanged
the same region at w = 255                  group 2                                    ``gaps``: one whole region a tile, each
                                                                                       word 1.0's
outputs that 1.0 would give otherwise       all of the above                           ``gaps``: at least 20 a tile at w = 256
                                                                                       unlike 1.0's output
a write across the ceiling while regions    tile 2 (L = 0): SET[0][3] from w 255 to    ``live_calibration``, both seeds: at
are in flight (Calibration timing)          w 256 and back, then EDGE2 of group 0      least 20 neutrals in a write's window
                                            moves neutrals below abs(eta) 200 into     whose possible versions lie on both
                                            bin 2 at w 256; tile 3 (a -32, zL 128,     sides of the ceiling, some weighted with
                                            so w = 256 - 2L): its annulus opened       the value below it and some at 256; at
                                            and closed; with the other lanes' writes   least 100 neutrals at w = 256 and 100
                                                                                       at w = 255
a region with a single valid slot on a      regions 64 cycles apart with only slot     ``gaps``: on every tile the three
sleeping tile (for the lane-event           5, only slot 11 or only slot 0 valid       neutrals out, no more
mutant below)
==========================================  =========================================  =======================

In eco1-function-tile the gaps run printed (twelve tiles)::

  ceiling: W >> 4 = 254 in 24 neutrals, 255 in 180, 256 in 348, 257 in 12, 4080 in 24; W = 4095 in 12, 4096 in 204
  ceiling: w = 256 in 396 neutrals, every word unchanged, 372 of them unlike 1.0's; pT 1, 3, 4, 255, 256, 1023, 16383 in 36, 36, 24, 24, 24, 36, 36
  ceiling: w = 255 in 180 neutrals, each 1.0's output; pT 1, 3, 4, 255, 256, 1023, 16383 in 12, 12, 12, 12, 12, 24, 12
  ceiling: 24 whole regions of twelve at w = 256 left unchanged, 12 at w = 255; ...

and the live calibration runs 669 (seed 1) and 604 (seed 2) neutrals in
flight across the ceiling during a write, of which 269 and 260 were weighted
with the value below it and 399 and 340 at 256 (the rest matched as a mix of
two annulus bounds). The random traffic reaches the ceiling too: 1,126
neutrals at w = 256 in the workload run and 1,746 in the random run.

The patched bench fails on the 1.0 RTL (gaps 383 mismatches, live
calibration 1,735, random 1,716, workload 1,108: outputs weighted with 255
where 256 is due, and the gaps run's counts of the ceiling's cases), and the 1.0 bench fails on the patched RTL in eight of its
twelve runs (baseline, below), so the change is seen both ways.

Runs of ECO 1
~~~~~~~~~~~~~

Each on the patched copy after ``make eco1-src``, named by its ``--out``
folder under ``build/signoff``, on the bench of commit ``5349544``. The lock
check was not applicable in the clone, where the specification's lock was not
at hand, as in the release run; ``--only`` leaves the verdict PARTIAL.

==================  ============================================  ==============================
Run                 Command                                       Result
==================  ============================================  ==============================
eco1-function-tile  ``signoff run signoff/puw_tile_eco1.toml``    every check run passed: design 14/14, bench 15/15,
                    ``--only lock,design,bench,coverage,``        coverage 100% of lines (392) and branches (149),
                    ``mutants -j 4``                              mutants 93.3% (28 of 30, 2 proved equivalent),
                                                                  control 95% (19 of 20, 1 equivalent)
eco1-function-top   the same with                                 every check run passed: design 14/14, bench 16/16,
                    ``signoff/puw_top_eco1.toml``                 coverage 100% of lines (581) and branches (217),
                                                                  mutants 96.7% (29 of 30), control 95% (19 of 20,
                                                                  1 equivalent)
v10-bench-tile      ``signoff run signoff/puw_tile.toml``         design 14/14, bench 15/15: the frozen 1.0 bench
                    ``--only design,bench``: the frozen           still passes
                    bench on the frozen RTL
eco1-model          ``python3 -m pytest -q``                      23 passed (the frozen model: 17)
                    ``build/eco1/src/model``
baseline            the 1.0 bench on the patched RTL              FAIL, as it must: 8 of 12 runs mismatch at w = 256
                    (``--only design,bench``)
==================  ============================================  ==============================

The twelve runs of the ECO 1 bench took 12.4 s of simulation in
eco1-function-tile and 10.7 s in eco1-function-top (four at a time, beside
the coverage build), about 9.5 s one after the other on a quiet machine; the
1.0 bench took 6.7 s in v10-bench-tile. The figures of both levels are 1.0's:
region interval 12 cycles, latency 32 cycles.

An earlier pass of the same runs, on the bench before the directed cases went
to every tile, gave 90% (27 of 30) and 95% on the tile and 93.3% (28 of 30)
and 95% on the top; its extra survivors are answered below.

Survivors of the ECO 1 runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor that ``mutants/mutants.csv`` of eco1-function-tile and
eco1-function-top lists, in both passes, each with its test or its argument.
A hand mutant below was applied to a scratch copy of the patched RTL, never
to the design, and run with the patched bench, all twelve runs.

At the tile level a mutant changes the module, so all twelve tiles; at the
top level it changes one instance.

Tile (eco1-function-tile):

- 4: ``puw_grid.sv:59``, the reset of the grid's schedule skew stages lost
  (``reset_n_q`` inverted in ``schedule_q[d] <= '0``). The three skew stages
  then hold their entries through a reset instead of clearing. No port can
  show it. The reset lasts at least four ring cycles (about 45 compute
  cycles), and even a shorter pulse reaches the tile for at least two cycles,
  since the top's synchronizer stretches it. The store's valid bits are
  cleared by it, so the stale entries that shift out in the three cycles
  after the release read only invalid operands, add nothing to the
  accumulators (which the reset cleared), and a stale batch end only restarts
  a zero accumulator. The first region after the release reaches the grid no
  earlier than 18 cycles after it, long after the stages have drained. The
  compute reset run (resets in dense traffic, swept over a region's output)
  passes with it.
- 14: ``puw_weight.sv:141``, the reset of ``diff_live_q`` lost. The stage's
  input ``log_live_q`` is cleared by the same reset, so ``diff_live_q`` is 0
  after the reset's first cycle, and the next stage ``product_live_q`` is
  held in reset in that cycle, so a 1 caught in the first cycle never moves
  on. Only a compute reset of a single cycle at the tile would show it, and
  the top's synchronizer gives the tile at least two (the Interface demands
  four ring cycles). No port can show it.
- 109: ``puw_tile_ctrl.sv:162``, the drain counter's ``drain_q != '0``
  inverted: the counter leaves 0 at once and then never counts down, so its
  busy term holds the tile's root clock gate open after the first idle cycle.
  A tile that is always clocked computes the same outputs (the gate is a
  power saving, and the runs pass), so only power changes. The tile's idle
  power check (own) is the check that would see it: idle would then draw the
  clock of all 6,239 registers. At about 1.5 uW for each flop clocked in idle
  (the top's 2.47 mW for its roughly 1,700 ungated flops, Own checks record)
  that is some 9 mW, against 15.8 mW at full load and a bar of 15%; released,
  0.4%. This is an estimate: no netlist of the mutant was built.
- 9 (first pass; "hung" in the second): ``puw_clock_gate.sv:10``, the root
  clock gate's test enable inverted, so that every tile is clocked in every
  cycle. Power only, as 109, and the same check would see it. The second
  pass counted it as caught because its idle reset run hung, but repeating
  that run (``mutants/runs/9.log.cmd``) ends in ``BENCH PASS`` after 9.6 s
  instead of 1.1 s: twelve tiles always clocked make the simulation slower,
  and the command judged that as a hang. It is a survivor in fact, and the
  tile's figure without it is 90% (27 of 30), still above the bar of 85%.

Top (eco1-function-top):

- 10: ``u_lane[6].u_strip.u_chg_gate`` enable stuck at 1, the strip's data
  clock gate held open (one of 1.0's three, below). Power only.
- 90 (control): ``u_cal_bus.u_stage[1].u_core.arriving[1]`` stuck at 1, so
  stage 1 sets tile 3's ``wake_cal`` in every cycle and tile 3's clock runs
  always. The same by hand for every stage (``arriving[1] = 1``) passes all
  twelve runs. The wake only opens the tile's root gate, and an always
  clocked tile computes the same outputs and answers the same accesses, so
  no port or register can show it; only power changes. The idle power check
  of the block (own) would see it as tile 3's idle figure rising from
  0.075 mW to some 9 mW (the estimate above), but not fail: the block would
  draw about 15 of 230.6 mW in idle, 6.5% against a bar of 15%.
- 2 (first pass only): ``u_tile[3].u_core.lane_live_q``, the tile's
  registered "lane has an event" term inverted, in tile 3 alone. Now caught
  by the gaps run (single-slot regions on every tile; below).

The release run of 1.1 (tile-eco1-signoff-2, top-eco1-signoff-1) drew its
mutants afresh and left the same survivors: 4, 9, 14 and control 109 at the
tile (90%, control 95%), 10 and control 90 at the top (96.7%, control 95%).
There 9 was counted as a survivor.

The three survivors of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 runs left three mutants that no test answered. Each was tried at the
ports and the register map with a bench sequence in the patched bench, and
then by hand:

- The tile's registered "lane has an event" term (``lane_live_q``) inverted.
  This is not power alone. The inverted term closes the tile's clock in the
  cycle after a slot with an event, before that slot is stored; the lane
  register then holds the slot and stores it at the tile's next event, which
  is harmless inside a region with a later valid slot, but a region whose
  only valid slot is followed by no event before the drain is never stored,
  and its neutral does not come out. The gaps run now sends such regions
  (only slot 5, only slot 11, only slot 0 valid, 64 cycles apart) to every
  sleeping tile, and catches the whole term inverted in one tile (top
  mutant 2, and by hand in tile 3 alone), the register or the slot term
  inverted in all tiles (by hand; the counters run catches these too). One
  form still survives, and no port can show it: inverting only the
  ignored-start term (or only the stray term; by hand, all twelve runs pass).
  The tile's clock then runs whenever there is no ignored start (power), and
  in the cycle after an ignored start with no other event it closes early
  with the lane register holding that start. The counter takes it at the
  tile's next clock edge, and a read of the counter is itself such an edge
  (its wake opens the clock as the request reaches the tile, and the answer is
  formed a cycle later), so every read returns the same count, and a compute
  reset clears the counter either way. The idle power check of the tile
  would see it, as survivor 109.
- A strip's data clock gate held open (top survivor 10; by hand with every
  strip's neutral gate enabled in every cycle, all twelve runs pass). The
  data register then takes the port's word in empty slots too, and such a
  word goes into the store with a valid bit of 0: no sum, weight or output
  reads it, and an empty output slot is zero whatever its word. The bench
  already drives random words in empty slots and outside regions. No port or
  register can show it; only power changes. The idle power check of the
  block (own) would see it as more idle power in the top's own cells: about
  0.07 mW for one lane's gate (48 or 34 flops at about 1.5 uW each) and
  0.9 mW with every lane's neutral gate, on the released 5.10 mW. It would
  not fail it: even with every lane the block stays near 3.0% of full load
  against a bar of 15%. It stays listed, with that weakness of the check.
- One calibration bus stage's answer-valid from one tile held high. The forms
  that gate a tile's answer data or error flag by its valid
  (``{32{tile_rsp_valid[i]}} & tile_rsp_rdata[i]``, ``tile_rsp_valid &
  tile_rsp_error``), and the one that ends the tile's wake on its answer,
  survive all twelve runs by hand. The ring run now also has the two tiles
  of each stage answer back to back (all ones from the odd tile, then zeros
  and an error from the even one, then the next stage's tile), and the
  compute reset run resets during an access in flight; neither shows them,
  and none can: a tile's answer register (``puw_tile_cal``) sets its data and
  error only together with its valid, in one register with one clock and
  reset, and clears them together in the next cycle, so ungated data or
  error is zero whenever the valid is low. Only one access is on the bus at
  a time, so no other tile's answer overlaps it. The wake ends on the
  answer, but the tile's own busy term (request, then answer) holds its
  clock through those cycles, so even the clock is the same, and no own
  check can see these forms either. Holding the stage's answer valid itself
  high is caught at once (ring and workload runs, by hand).

Release 1.2: unit clock gates
-----------------------------

Release 1.2 changes the RTL alone. It adds 78 unit clock gates over 3,202 of
the tile's 6,240 registers and 6 over the 294 request registers of the top's
calibration bus stages (Specification, Clocks, clock gating and scan). The
function, the ports and their timing are 1.1's, so the bench, the model and
the test data stay those of 1.1, and 1.2 brings no patch of them. Two checks
show that the gates change nothing a port can see: the locked 1.1 bench on
the 1.2 RTL, and a proof register by register that the 1.2 netlist computes
what the 1.1 netlist does.

Function runs
~~~~~~~~~~~~~

The bench sees a gate only through a value that it holds wrongly. A neutral
valid bit kept from an earlier region shows in the gaps run's regions with a
single valid slot, and a calibration register that misses a reset shows in
the idle reset run, which writes two registers of tile 3 and reads them back
as zero after a reset. A kept charged valid bit does not show there, because
those regions run with the annulus closed (top survivor 24, below).

=========  ================================================  ================================================
Run        Configuration and checks                          Result
=========  ================================================  ================================================
r12-fn-1   ``signoff/puw_tile_r12.toml``, design and bench   design 14 of 14, bench 15 of 15 (12 runs),
                                                             36.9 s of simulation
r12-fn-1   ``signoff/puw_top_r12.toml``, design and bench    design 14 of 14, bench 16 of 16 (12 runs),
                                                             28.2 s of simulation
=========  ================================================  ================================================

Both levels show 1.1's figures, a region interval of 12 cycles and a latency
of 32 cycles. The lock check was not part of these runs. Coverage, mutants and
the gate-level bench of 1.2 come from its sign-off runs, puw_tile-r12 and
puw_top-r12.

Equivalence with 1.1
~~~~~~~~~~~~~~~~~~~~

The equivalence checker cannot take word-level RTL as the candidate, so
``make r12-equivalence`` links the 1.2 RTL to 1.1's through a netlist
synthesized from each. At each level it proves three things:

- the 1.1 netlist implements the 1.1 RTL;
- the 1.2 netlist computes what the 1.1 netlist does, with every register
  paired with its namesake and every new gate taken as the enable of the
  registers that it clocks;
- the 1.2 netlist implements the 1.2 RTL.

The paired proof is the one that sees the gates. It fails if a gated
register takes, keeps or clears a different value in any cycle, so an
enable that leaves out the reset, a load or the first slot's clear would
fail it. ``make r12-equivalence-selftest`` makes a copy of the 1.2 sources in
which the gate of ``annulus_min`` leaves the reset out of its enable, and
passes only if the paired proof fails on it.

=============================================  ========================================  ==============================
Proof                                          r12-eq-1                                  r12-eq-3
=============================================  ========================================  ==============================
tile, 1.1 RTL and 1.1 netlist                  equivalent, 90 points                     the same
tile, 1.1 netlist and 1.2 netlist, paired      equivalent, 12,570 points, 6,241          the same
                                               registers paired (the 6,240 and the
                                               root gate), 78 gates taken as enables
tile, 1.2 RTL and 1.2 netlist                  equivalent, 324 points                    the same
top, 1.1 RTL and 1.1 netlist                   equivalent, 2,521 points                  the same
top, 1.1 netlist and 1.2 netlist, paired       equivalent, 8,519 points, 3,019           the same, 6 gates taken as
                                               registers paired (the 2,995 and the       enables
                                               strips' 24 gates), 7 gates taken as
                                               enables
top, 1.2 RTL and 1.2 netlist                   equivalent, 2,542 points                  equivalent, 2,539 points
self-test, bad ``annulus_min`` enable, paired  fails as it must (exit status 1), first   the same
                                               difference at ``cal_rsp_rdata[10]``
=============================================  ========================================  ==============================

r12-eq-1 took 36 s for both levels. Its top proofs ran on an earlier form of
the patch, which also gated the answer registers of the bridge's compute half
(``u_bridge_compute.u_answer_gate``), and that is the seventh gate. The
committed patch has no such gate. r12-eq-3 ran both targets again on the
committed patch, into ``build/r12/equivalence``, in under a minute. Its tile sources
and results are those of r12-eq-1, and its top's paired proof takes the six
bus stage gates as enables.

These were not checked by the proofs:

- The top's two RTL proofs run with the checker's glitch rule off, because it
  cannot apply the rule with free registers and two clocks, so pulses on
  clocks and resets go unseen there. The paired proof keeps the rule.
- The paired proof of the top assumes that the bridge's request address
  (``u_bridge_ring.request_addr_q``) stands still while the compute half
  reads it, as the toggle handshake holds it.
- Each gate cell is modelled as the enable of its registers. Its latch, the
  timing of its enable and the gated clock itself are not part of any proof.
- ``scan_en`` is held at 0, so shift mode and the gates' test enable are not
  compared.
- Inside the top the tile is compared at its pins only. Its gates are proved
  by the tile's own proofs.
- The RTL proofs hold one way and from reset, without registers paired.
- The self-test tries one bad enable, the reset left out. An enable without
  the first slot's clear was not tried.

Surviving mutants of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs of 1.2 drew their mutants afresh from the 1.2 RTL and ran
each through the locked 1.1 bench, all twelve runs. Their lists are
``mutants/mutants.csv`` in ``build/signoff/puw_tile-r12`` and
``build/signoff/puw_top-r12``.

==================  =====================================  ===================================  ==============
Run                 Mutants                                Control                              Survivors
==================  =====================================  ===================================  ==============
tile-r12-signoff-3  93.3% (28 of 30; 4 proved equivalent,  100% (20 of 20; 1 proved             4, 18
                    1 set aside by the check's rule and    equivalent)
                    redrawn)
top-r12-signoff-3   96.7% (29 of 30; 3 proved equivalent)  95% (19 of 20; 2 proved equivalent)  24, control 91
==================  =====================================  ===================================  ==============

Three survivors have the forms of 1.1's, and their arguments hold. The
fourth, top survivor 24, shows at the ports and is a gap of the locked bench.

Tile (tile-r12-signoff-3):

- 4: ``puw_grid.sv:60``, ``reset_n_q`` inverted in ``schedule_q[d] <= '0``,
  the form of 1.1's tile survivor 4 (one line lower for the new ``scan_en``
  port). The skew stages and the schedule are 1.1's, and everything that a
  stale entry can reach is still cleared by the reset: the store's valid bits
  and a processing element's east sum now sit behind unit gates, but every
  such gate has the reset in its enable, so a stale neutral load in the west
  column takes a cleared valid bit and a stale batch end closes a zero
  accumulator, as in 1.1. No port can show it.
- 18: ``puw_weight.sv:141``, the reset of ``diff_live_q`` lost, the form of
  1.1's tile survivor 14. Release 1.2 does not touch the weight unit, so
  1.1's argument holds unchanged: the stage's input is cleared by the same
  reset, and the tile always sees a reset of at least two cycles.

Top (top-r12-signoff-3):

- 91 (control): ``u_cal_bus.u_stage[1].u_core.arriving[1]`` stuck at 1, the
  form of 1.1's top survivor 90. In 1.2 ``arriving`` still drives only the
  wake of tile 3. The stage's new request gate opens on ``load``, which does
  not use it, and the tile's unit gates sit below its root gate with enables
  of their own, so an always clocked tile 3 computes and answers as before.
  Only power changes, by less than 1.1's estimate, because the unit gates
  keep about half of the tile's registers still in idle.
- 24: ``puw_store.sv:77``, the first slot's clear taken away from the charged
  valid bits of tile 9, bank 0. It is new in 1.2: the 1.1 lists at hand
  (``puw_tile-eco1``, ``puw_top-eco1``) hold no fault in this clear. In the
  mutated netlist of top-r12-signoff-3 the fault gates the clear of slot 6
  alone. Slot 6's charged valid bit then survives a region whose first stored
  slot is 7 or later, together with the charged word of the bank's earlier
  region (the slot's data gate opens only on a write), and the grid reads
  them as a live charged operand of the new region. If it lies in the annulus
  of one of that region's neutrals, it adds to the row sum and moves the
  weight.

  This is observable, and the locked bench misses it. We applied the fault by
  hand to a scratch copy of the 1.2 sources, in two forms (the clear of slot
  6 alone, and of every slot), both in tile 9, bank 0 only, and added one
  directed run to a scratch copy of the bench, on lane 9:

  ========  ==============================================================
  Step      Lane 9 (tile 9)
  ========  ==============================================================
  setup     ANNULUS_MAX 9000, ANNULUS_MIN left at 0; SET entry of bin 3
            of group 0 (0x107) a 16, b 0, zL 0, zP 0, so w = L; the
            edges stay 0 from reset, so every neutral falls in bin 3
  region A  bank 0: twelve valid charged of pT 1000 at eta 10 + 2s, phi 10
            (slot s); one valid neutral in slot 0, pT 16383 at eta 0, phi 0
  region B  bank 1: one valid neutral in slot 0, no charged
  region C  bank 0: one valid neutral in slot 8, pT 16383 at eta 0, phi 0;
            slots 0 to 7 empty, no charged
  ========  ==============================================================

  The regions went 64 cycles apart, so that the tile sleeps between them,
  and again back to back. The expected output of region C has pT 0 (no
  pair, so L = 0). The clean 1.2 RTL matches it and passes. The slot 6 form
  gives pT 8639 (w = 135, from A's slot 6 charged at dR2 = 584), the form
  with every slot gives 10495 (w = 164, from A's slots 0 to 7), and both
  runs end in ``BENCH FAIL``. With the same copies, the twelve locked runs
  catch the form with every slot (workload, and random with seed 2), but
  pass all twelve with the slot 6 form, as in the sign-off. By our reading
  of its generators (not counted), the locked bench reaches a first stored
  slot above 6 only rarely in random traffic, and on purpose only in the
  gaps run's regions with slot 11 alone valid, which run with ANNULUS_MAX 0,
  so that no pair counts. Every run was made with the simulator, and none of
  it went into the repository.

  The gap is the bench's, not the design's. The equivalence of 1.2 with 1.1
  (``make r12-equivalence``, r12-eq-3) pairs each valid bit of the store with
  its 1.1 namesake and proves that it takes, keeps and clears the same value
  in every cycle, so the 1.2 RTL clears the charged valid bits below a
  region's first slot exactly as 1.1 does, within the limits listed under
  Equivalence with 1.1.

  The sequence is now a directed testbench of its own,
  ``tb/store_clear/store_clear_tb.sv``, which runs on 1.2's sources in
  Verilator and in the simulator (``make store-clear-test``, part of
  ``make test``). It writes and reads back tile 9's calibration above and
  sends regions A, B and C on lane 9 64 cycles apart and then back to back,
  with a region in bank 1 ahead of them so that A and C land in bank 0
  again. A last round sends A and then region E, whose one neutral is in
  slot 11, so that the clears of slots 8 to 10 count too. Every output cycle
  of the twelve lanes is checked. Regions C and E must give pT 0, which
  follows from the weighting rules (no pair, so L = 0), and the other regions
  must match the reference model. ``make store-clear-selftest`` takes the
  charged clear away in bank 0 of every tile in copies of the sources, for
  slot 6, for slot 9 and for every slot, and passes only if each copy ends in
  ``BENCH FAIL`` with a nonzero pT in both simulators.

  =============  ======================  ======================  ============
  Sources        Region C (slot 8)       Region E (slot 11)      Verdict
  =============  ======================  ======================  ============
  1.2            0                       0                       BENCH PASS
  slot 6 form    8639                    8639                    BENCH FAIL
  slot 9 form    0                       8319                    BENCH FAIL
  every slot     10495                   10623                   BENCH FAIL
  =============  ======================  ======================  ============

  These are the figures of store-clear-1, ``make store-clear-test
  store-clear-selftest`` on commit ``9c69864``, and both simulators gave the
  same. The mutated copies differ from the sign-off's
  mutant, which sits in the netlist of tile 9 alone. We did not simulate
  that netlist. The sign-off's mutants check still runs only the locked
  bench, so mutant 24 still counts as a survivor there.

Release 1.3: a derivative outline
---------------------------------

Release 1.3 lays out 1.2's netlists again in a smaller outline; its RTL,
patches, synthesis and bench are 1.2's. What was run on it:

- ``make function-r13-tile`` and ``function-r13-top`` (lock, design and
  bench on the 1.3 configurations, r13-fn-1): pass; CI runs them.
- The whole sign-off of both levels (tile-r13-signoff-2, top-r13-signoff-2):
  coverage 100% of lines, mutants 93.3% (tile) and 96.7% (top), control
  100% and 95%, with the same survivors as 1.2 (top mutant 24 and control
  91), since the RTL is the same. The sign-off of the top with the
  narrower hold repair (top-r13-signoff-5) gave the same mutant and control
  scores with the same survivors.
- The own checks on the routed 1.3 levels (r13-checks-tile-1,
  r13-checks-top-1, and r13-checks-top-2 on the top with the narrower hold
  repair): scan shift through the 4 tile chains of 1,560 flops and
  the 52 top chains, four-state reset, SLVT share (tile 9.3%, top 9.0% with
  the tiles), idle power (tile 0.8%, block 3.4%), the tile's clock tree and port spread
  at each corner, and flat timing across the hierarchy at SS and FF in both
  modes; each passes, and the self-tests fail on their faulty inputs.
- The equivalence of 1.2 with 1.1 is not run again on its own: the 1.3
  netlist is 1.2's synthesis, and the release run repeats
  ``r12-equivalence-all``.

Release 1.4: spare cells and the store's first-slot case
--------------------------------------------------------

Release 1.4 lays out 1.3's netlist again with spare cells (Specification,
Spare cells); its RTL, patches and synthesis are 1.2's. Its bench is 1.3's
with one patch more, ``eco/r14_bench.patch``, applied after ECO 1's bench
patch to 1.4's copy of the sources (``build/r14/src``), which the 1.4
configurations read. ``tb/`` is unchanged.

The patch adds ``store_clear_directed`` to the gaps run, the run whose
figures no record row holds, after its random regions and before its ceiling
case. On lane 9 it first checks in the bench's own model that a neutral
with no pair gives pT 0 and that each charged slot left valid would show in
that neutral's annulus, then sends seven regions in bank 0 whose first
stored slots are 0, 8 and 11, each after a region with every charged slot
valid, and counts the seven weighted neutrals. No run, check or case was
taken out, and the twelve runs stay twelve.

=====================  =================================================  ==========================================
Run                    What was run                                       Result
=====================  =================================================  ==========================================
bench-r14-1            the 1.4 bench with the first-slot case at both     pass; on the top's mutant 24, caught
                       levels
ci-1.4-1               ``function-r14-tile`` and ``-top`` in CI (lock,    see runs, Release 1.4
                       design, bench, coverage, mutants)
top-r14-signoff-2      the whole sign-off of the 1.4 top                  mutants 100% (30 of 30 caught, 3 proved
                                                                          equivalent), control 95% (19 of 20,
                                                                          survivor 91); coverage 100% of lines
tile-r14-signoff-2     the whole sign-off of the 1.4 tile                 mutants 93.3% (28 of 30, survivors 4
                                                                          and 18, as 1.3), control 100%
=====================  =================================================  ==========================================

Top mutant 24, the survivor of 1.2 and 1.3, is caught by the sign-off
command's mutants check on 1.4. The case covers lane 9 and bank 0 only, and
the tile's mutants figure is unchanged. The own checks know the spares: scan
shift counts a spare flop (data input tied, output open) as a scan flop in
its chain, and the spare check counts every spare by type and cluster with
its ties, open outputs, clock, scan enable and chain link; it fails on a
removed spare, a moved tie and an unplanned spare (``make
r14-check-selftest-spares-tile`` and ``-top``). Equivalence of 1.4 with 1.3
is not proved on its own: 1.4's netlist is 1.3's synthesis with spare cells
added by the layout flow, inputs tied and outputs open. The sign-off
command's equiv check of each 1.4 level proves the final netlist equal to the
synthesized one, with 6,246 registers in the tile (6,240 and six spare
flops) and 3,009 at the top (2,995 and fourteen), in tile-r14-signoff-2 and
top-r14-signoff-2.

Release 1.5: unmapped reads and the node at 0x52
------------------------------------------------

Release 1.5 changes two outcomes (Interface, Register map and Register
ring). Its RTL is 1.4's with two patches, ``eco/r15_tile_rtl.patch`` (the
answer's error flag in ``puw_tile_cal``) and ``eco/r15_node_rtl.patch`` (the
address in ``puw_ring_node``), and its model and bench are 1.4's with
``eco/r15_model.patch`` and ``eco/r15_bench.patch``, all applied after 1.4's
patches to 1.5's copy of the sources (``build/r15/src``), which the 1.5
configurations read.

The bench patch keeps the twelve runs. Cases whose outcome the change moves
are changed: the compute reset run's probe of 0xB0FF is a write, which must
still be refused, the ring run's error list expects eight errors and reads
0x0004, 0xB108 and 0x0FFF as named cases with zero data and no error, and the
bus-stage reads of 0x0FF are named cases with zero data, each followed by a
write there that must be refused. The new cases are named by kind (unmapped,
counter, select, node) and a failing run lists each of them ahead of its
verdict:

- reads at both ends of every gap of the map (0x004 and 0x0FF, 0x108 and
  0x10F, 0x118 and 0x11F, 0x128 and 0x12F, 0x138 and 0xFFF) in tiles 0 and
  11, with zero data and no error;
- a write to an unmapped address and to each counter, answered with an
  error, with a read-back that shows nothing changed;
- reads of tile selects 12 and 15, answered with an error;
- frames to 0x52 executed, and frames to 0x50 and to 0x52 with each one bit
  flipped forwarded unchanged.

Every new case runs after start-up, after both compute resets and after the
ring reset, and each of the 35 single cases is also the first access after a
compute reset of its own and after a ring reset of its own.

=======================  =================================================  ==========================================
Run                      What was run                                       Result
=======================  =================================================  ==========================================
model-r15-1              the model's tests on 1.5's copy, and on            41 pass (13 of them fail on 1.4's model);
                         ``model/``                                         17 pass
bench-r15-1              ``function-r15-tile`` and ``-top`` (lock, design,  pass at both levels; tile mutants 93.3%
                         bench, coverage, mutants)                          (survivors 4 and 18), top 100%
bench-one-patch-1        the 1.5 bench on 1.4 with the node patch alone,    133 failing cases in 4 runs, all
                         then with the tile patch alone                     unmapped; 64 in 12 runs, all node
tile-r15-signoff-2       the whole sign-off of the 1.5 tile                 bench, coverage, mutants pass (28 of 30,
                                                                            control 20 of 20)
=======================  =================================================  ==========================================

Only one drawn mutant touches the changed error logic (tile mutant 90,
caught), and none touches the node's address compare, so the one-patch runs
are what show that the new cases see each change. The sign-off command's
equiv check proves each ECO's netlist equal to a synthesis of 1.5's RTL
(tile-r15-signoff-2, top-r15-signoff-1).

Release 1.6: resets at a clock edge
-----------------------------------

Release 1.6 mends two crossing faults of 1.5 that a zero-delay, two-state
run cannot show (Design review, Review of release 1.6). Its RTL is 1.5's
with ``eco/r16_rtl.patch``, applied to 1.6's copy of the sources
(``build/r16/src``). The model and the locked bench are 1.5's. The bench's
frame-end trials of ``ring_reset`` still pass, because in zero delay a reset
in the cycle of byte 7 is always sampled at the edge that ends it, so the
frame is not executed.

The directed bench ``tb/reset_edge/reset_edge_tb.sv`` models the sampling
window in four states. A bit of a listed register's next-state value that
changes less than 40 ps before the register's edge or less than 20 ps after
it makes that bit unknown. The listed registers are the crossing's request
registers and toggle, the node's waiting flag and the ring half's answer
registers. The window's width is assumed, not taken from the library. The
first stage of each two-flop synchronizer, the release of each reset
synchronizer and the first register after each reset synchronizer
(``ring_tree_rst_n_q``, ``tree_rst_n_q``), which sample an asynchronously
asserted level, resolve an unknown to 0 or 1 instead (seed 1).

- case 1: a write frame, then a read frame whose fields differ in all 49
  request bits, with ``ring_rst_n`` falling from 80 ps before to 30 ps
  after the edge that launches the read, and once just before the edge that
  takes its byte 7. No unknown may reach the request registers, and
  whenever the toggle changes they must hold the read's fields.
- case 2: a read whose acknowledge is crossing, with ``rst_n`` placed so
  that the compute half's reset stage falls from 300 ps before to 100 ps
  after the ring edge that takes the answer. No unknown may reach the answer
  registers, and the frame must leave with the register's data or with the
  error flag.

``make reset-edge-test`` runs both cases on 1.5's and 1.6's sources, and
fails unless both fail on 1.5, each only at phases that hit a window, and
both pass on 1.6.

=============  ===============================================  =================================================
Run            What was run                                     Result
=============  ===============================================  =================================================
reset-edge-1   both cases on 1.5's and 1.6's sources            1.5: case 1 fails at 3 of 9 phases (30, 15 and
                                                                5 ps before the launch), case 2 at 2 of 8 (30 and
                                                                10 ps before); 1.6: both pass at every phase
=============  ===============================================  =================================================

The bench's gaps: a change at the very instant of an edge counts as that
edge's own output, so a reset just after the edge never hits, and a real
hold race is not modelled. The mixed-fields and wrong-data checks are
reached only when the crossing registers resolve at random rather than to an
unknown (``+crossing=random``, run by hand, where 1.5 showed a request with
fields of both frames in every seed from 1 to 10). Compute-side logic that
reads the request fields follows the simulator's rule that an unknown
condition is false, so an unknown that reaches it can hide. The bench needs
the four-state simulator.

Known gaps
----------

These were reasoned about and not tested, or survive as mutants:

- Refusal because an earlier access is still unanswered, and a missed
  deadline, cannot be provoked at the ports in normal operation. The tile
  always answers two cycles after a request.
- The counters' wrap at 2^16 and a counter read in the cycle of an event are
  not run.
- Mutants that only hold a clock gate open (the tile's root gate by its test
  enable or its drain counter, the ignored-start or stray term of the tile's
  lane event, a strip's data gate, a bus stage's wake) change power alone.
  The own idle power checks are the checks that see them, as figures; the
  block's bar of 15% is too loose to fail on one held gate of the top or of
  one tile.
- A mutant that makes the simulation several times slower (every tile
  always clocked) can be judged as hung, and so as caught, by the mutant
  check; it is counted above as a survivor.
- Mutants that remove a reset of a pipeline stage whose input the same reset
  clears (grid skew stages, ``diff_live_q``) cannot show at the ports with a
  reset of the Interface's length.
- The calibration bus stage's gating of a tile's answer data and error by its
  valid is redundant in the assembled block, since each tile raises them only
  with its valid; mutants there cannot show.
- A charged valid bit of the store kept below a region's first stored slot
  changes the output when it falls in a neutral's annulus (top survivor 24
  of 1.2), but the locked bench sends such regions rarely, and never on
  purpose with the annulus open. The directed bench of the store's clear
  catches it, on lane 9 and bank 0 only (Surviving mutants of 1.2), and
  from 1.4 the bench's gaps run does the same (Release 1.4).
- The 1.5 read-backs after a refused write to an unmapped address or a
  counter read registers that are zero after reset, so they show a write
  that lands with nonzero data, not one that lands as zero.
- When the 1.5 bench finds the node at 0x50 after start-up, it sends the
  run's other traffic there, so that the tile's cases still run. A node at
  any other wrong address is found by the node cases, and every other ring
  case of the run then fails with it.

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
