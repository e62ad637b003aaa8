Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. A second reading of the plan
against the requirements followed, with no runs. Each row below is a failing
case that held for the plan as it then stood, with the change that was made
and the bench run or sign-off item that covers it. Runs are named by their
``+test=`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The root clock gate opened only on a start. A reset while idle never
       reached the tile's flops, calibration accesses to an idle tile were
       lost, and a stray valid on an idle tile was never counted.
     - high
     - The gate's enable adds wake terms for a lane event, a calibration
       access and the tile's reset, each a top register at the tile's clock
       pin.
     - ``idle_reset`` (reset while idle, calibration read back as zero, write
       and read-back on every tile, stray valid counted), the four-state
       reset simulation
   * - With one frame of forwarding latency the flags left before an access
       could complete, so every write would have been flagged or acknowledged
       too early.
     - high
     - Forwarding latency of two frames. The access starts after byte 7 and
       must be answered before byte 1 leaves, 9 ring cycles later.
     - ``ring`` (back-to-back writes and reads of every register,
       flags checked), ``compute_reset`` (error flag during a reset)
   * - The banks swapped only at the next start, so a region reached the grid
       only when the next one began, and the last region before a gap never
       came out.
     - medium
     - The grid takes a bank as soon as its slot 11 is written.
     - ``gaps`` (gaps of 13 and 20 cycles, an isolated region), the latency
       goal of every run
   * - The reset reached the strip before the tiles, so a start just after
       release was lost in a tile still in reset.
     - medium
     - Lane t's strip takes its reset from the same stage as tile t, and the
       first accepted start is cycle E+4.
     - ``compute_reset`` (reset in mid-traffic, starts in cycles E+3 and E+4)
   * - The crossing's toggles did not return to zero together after a reset
       of one side, so a later access could return the previous one's data or
       be repeated.
     - medium
     - Each half stays in reset until the other's reset has crossed back, and
       the compute half accepts an answer only while its pending flag is set.
     - ``ring_reset`` (ring reset during an access), ``compute_reset``
   * - A reset in mid-forward cut a frame short, and the next node executed a
       corrupted write.
     - medium
     - The strobe is high on all eight bytes, and only a frame of exactly
       eight is executed.
     - ``ring`` (truncated frame), ``ring_reset``
   * - The output budget seemed to leave out the output register's insertion
       delay.
     - not a fault
     - Budgets count from the mean clock arrival. The real constraint is port
       register skew, at most 45 ps, so port registers are balanced as a
       group.
     - sign-off timing (clocks: port skew), the flat timing script
   * - Choosing C = 4 to come nearer the planned size looked like logic added
       to reach a size.
     - low, not adopted
     - C is an accepted option, and C = 4 is a complete grid. The rule of
       choosing between 3 and 4 by the first synthesis stands.
     - the first synthesis record in runs/

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A tile serves two or three regions in every bunch crossing, but held
       one center eta and one set of slopes, so a region was binned and
       weighted with the previous region's calibration.
     - high
     - Four calibration groups per tile. ``cand_region`` names the group with
       each start, and the group travels with the region to the weight unit.
     - ``random`` (back-to-back regions in different groups with different
       calibrations)
   * - An access to an address that no tile answers left the pending flag set,
       so every later access failed until a reset, and an unused register
       kept its tile clocked for ever.
     - high
     - The compute half answers an error at once for tiles 12 to 15, and a
       tile answers every address of its range, with an error where no
       register is (from 1.5 for a write alone, and a read there returns
       zero).
     - ``ring`` (unmapped tiles and registers, then good accesses)
   * - The strobe was defined on byte 0 in one place and on all eight bytes in
       another, and back-to-back frames were never executed.
     - medium
     - The strobe is high on all eight bytes, and frames are separated by at
       least one low cycle.
     - ``ring`` (frames at the minimum spacing, frames with no gap)
   * - The output lanes did not show where a region begins, so the finders
       could place a neutral in the wrong region.
     - medium
     - ``out_start`` marks output slot 0 of every accepted region, empty ones
       included.
     - every run checks ``out_start`` in every cycle
   * - A start with twelve empty slots woke the tile, so a regionizer framing
       empty regions between fills kept every tile clocked.
     - medium
     - The strip frames regions and wakes the tile only at a valid slot. Idle
       power is measured with starts still running.
     - ``idle`` (empty regions framed on every lane), the idle power script

Review of the as-built architecture
-----------------------------------

A reading of the RTL as built raised three cases about resets that meet
traffic. Each was first run on the RTL as it then stood with directed bench
trials, and all three failed there. The RTL was then changed, and the trials
pass. The trials run inside the ``compute_reset`` and ``ring_reset`` runs, and
each set can also be run alone (``+test=compute_reset_access``,
``compute_reset_output``, ``ring_reset_frame_end``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A compute reset alone during a ring access, with the acknowledge
       toggle at 1, clears the compute half's toggle to 0. For most phases of
       ``rst_n`` against ``ring_clk`` the change reaches the ring half at the
       same edge as the synchronized reset, one edge before the ring half
       enters reset, and is taken as an answer. The node then acknowledges
       the access with the previous access's error flag and read data, and a
       write that was never carried out is confirmed.
     - high
     - The ring half takes an acknowledge only while its synchronized view
       of the compute reset is high, so a toggle that a reset causes is
       never taken. Up to 1.5 the compute half's answer registers also
       reset to an error with zero data. From 1.6 they have no reset
       (Review of release 1.6).
     - ``compute_reset``, access probes (toggle at 1 and at 0, ``rst_n`` at eight
       phases of the ring period at four points from 10 ns before the access
       starts to 30 ns after it, a read-only write, an unmapped read (from
       1.5 an unmapped write), a read and a write of tile 11)
   * - A ring reset alone that falls in the cycle of a write frame's byte 7
       still lets the frame end start the access. The node's reset stage is
       low only from the next cycle, and the crossing's ready one cycle later
       still, so the compute half writes the register although nothing may
       be executed.
     - low
     - From 1.6 the node's launch is held off by the ring reset's
       registered stage, one cycle after the synchronizer, so a frame whose
       byte 7 is in the reset's cycle is not executed, or executed whole if
       the reset fell within the stage's sampling window (Interface,
       Resets). Up to 1.5 the synchronizer's output held it off at once,
       which could launch a torn access (Review of release 1.6).
     - ``ring_reset``, frame-end trials (``ring_rst_n`` at 24 phases from the cycle
       before byte 7 to the cycle after it, register read back after the
       release)
   * - A compute reset cuts ``out_start`` from cycle R+4, but the collector's
       output register has no reset and follows the tile, so ``out_valid``
       and ``out_data`` are cut only from R+5. A region whose ``out_start``
       is due in R+4 shows its slot 0 with no start, and a downstream finder
       appends it to the previous region.
     - low
     - The collector's output register is cleared by the same reset stage
       as its start line, so all three outputs are cut from R+4, as the
       Interface now states.
     - ``compute_reset``, output trials (``rst_n`` swept over twelve cycles
       of the output with regions back to back and with gaps of three
       cycles, every valid slot checked against the framing a finder sees,
       and the cut cycles)

Before the change, the access probes answered 53 of the 128 probes with
the toggle at 1 wrongly, 32 of them with the previous read's data, and none of
the 128 with the toggle at 0. The acknowledge synchronizer was as deep as the
one that carries the compute reset, and the ring half's reset stage added one
more edge, so the cleared toggle arrived while the ring half still took
answers. Its answer registers then loaded the compute half's answer
registers, which held the previous answer because they had no reset. Since
the change no probe is answered wrongly. The run requires the error flag where
no acknowledge can be right (a read-only write, and up to 1.4 an unmapped
read) or where ``rst_n`` fell more than four compute cycles before the access
started, and otherwise requires that an acknowledge carry the access's own
answer. From 1.5 an unmapped read that is answered before the reset reaches
the tile is acknowledged with zero data, so the 1.5 bench probes a write to
the same address (0xB0FF), which can still never be acknowledged.

Before the change, the frame-end trials wrote the register in all 8 trials
with the reset in the cycle of byte 7, and in none with the reset one cycle
earlier. It now writes it in none of the 24 trials.

Before the change, the output trials showed an unframed valid slot in
cycle R+4 in 21 of its 24 resets. It now shows none, and ``compute_reset``
holds the new cut cycles.

Review of ECO 1
---------------

ECO 1 gives the weight a ceiling of 256 instead of 255 (Interface,
Weighting). In every tile it adds one register beside the weight register and
a select in front of the output register, and at the top only the tile inside
each instance changes. The plan for the ECO was read against the 1.0 layouts
and run records before any ECO layout was made, and five cases were found in
which the plan as it then stood would fail. Every check in the last column
has since passed on the ECO layouts in the release run of 1.1
(tile-eco1-signoff-2, top-eco1-signoff-1; ECO 1 record).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan started both levels from the 1.0 routed database. At the top
       that is the route stage's output, which the routed ECO stage then
       repaired: it routed 2,261 nets again in round 1 and 24 in round 2 and
       added hold buffers (Release 1.0, Correlation of the flow with
       sign-off). Against that start the ECO top differs by the 1.0
       repair alone, so its kept netlist and its goals of no added cell and
       no net routed again fail before the tile is touched.
     - high
     - Each level, and the tile's ECO script, starts from the released
       database that the 1.0 sign-off judged, the final stage's output after
       the routed ECO stage, and states the MD5 sum of its final DEF.
     - sign-off's frozen check on the ECO configurations of both levels
   * - The plan asked for bench checks on the internal clock gate enables
       and for new directed runs. The testbench sees the design only at its
       ports, and the gate-level runs have no such internal names. The bench
       already has the twelve runs that the sign-off command allows
       (Verification, Runs).
     - high
     - The ECO's directed cases are added to existing runs, within their run
       time. Port-level sequences are tried first on a mutant that only
       changes a clock gate. If it still survives, it is listed with a written
       argument that names the idle power check that would see it
       (Verification, Known gaps).
     - sign-off's design, bench and gate-level simulation checks on the ECO
       configurations, and Verification
   * - The ECO configurations have no rows in the sign-off record, so their
       record check cannot run, and the sign-off command does not take
       ``--record`` together with ``--release``. The one release run would
       therefore fail at both ECO levels.
     - low
     - Both ECO levels are run with ``--record`` on their final layouts, and
       the rows are committed before the release run.
     - the record check in the release run
   * - The routed ECO stage times the functional mode only, with ``scan_en``
       held at 0. The new flop's scan links and the load that it adds to the
       scan-enable tree are first timed at sign-off, where shift hold at FF is
       already the tile's worst hold (+8.2 ps, tile-signoff-8) and where the
       scan-enable tree has been over its slew limit before (the root clock
       gate's ``SE`` at 321.4 ps against 320 ps, tile-signoff-3).
     - low
     - The new ``SE`` pin is connected to a driver with drive to spare.
       Shift-mode hold at FF and the slew of every touched net are checked on
       the ECO database before sign-off.
     - sign-off's shift-mode slack and electrical checks on the ECO tile
   * - The plan took the tile's latest path to end at the output register.
       Sign-off's worst tile path is in stage 3 (``u_weight.slope_pt_q`` to
       ``u_weight.product_pt_q``, +18.5 ps at SS, tile-signoff-8), and the
       slack of the paths into ``weight_q`` and ``out_data`` was not
       recorded, so the new logic had no known budget.
     - low
     - The paths into ``weight_q`` and ``out_data`` are read on the 1.0
       database first, the new logic's budget is stated from them, and the
       logic is kept out of stage 3.
     - the run record of ECO 1, with these paths before and after

Review of release 1.2
---------------------

Release 1.2 adds unit clock gates below each tile's root gate and in the
calibration bus stages of the top, to cut the workload power at the same
clock, function, outline and pins (Specification, Clocks, clock gating and
scan). The first row is the case that started the release. The review of
its plan then found five cases in which that plan would fail. Where the 1.2
figure comes from a sign-off run, the last column names the run.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Failing case
     - Fix
     - Covered by
   * - The plan put unit clock gates below each tile's root gate, but 1.0 and
       1.1 were built with the root gate alone. While a tile has work, all
       6,240 of its registers are clocked on every edge although on average
       they hold on 88% of them, and the tile draws 17.95 mW in the workload
       window (Release 1.2 power, Registers that hold their value).
     - Release 1.2 adds 78 unit gates over 3,202 of the tile's registers and
       6 gates over the 294 request registers of the top's calibration bus
       stages.
     - power goals in puw_tile-r12 and puw_top-r12: the tile draws 12.71 mW
       and the block 164.36 mW (tile-r12-signoff-3, top-r12-signoff-3)
   * - The plan gated the pipeline stages by their valid. The stages of the
       grid, the weight unit, the collector and the bus answers load a zero
       on an empty slot in every cycle instead of holding, so a gate opened
       by the valid would leave a stale value in them (``pt_s1_q``,
       ``out_data``).
     - Gates go only on registers that hold through a load enable in 1.1.
       Every register that loads in every cycle keeps its clock.
     - equivalence of 1.2 with 1.1 register by register (r12-eq-1, and
       r12-eq-3 for the top as committed), the locked 1.1 bench on the 1.2
       RTL (r12-fn-1)
   * - An enable formed from the load term alone leaves out the synchronous
       reset and the store's clear of the slots below a region's first slot.
       A gated register sees the reset only on an edge that its gate lets
       through, so the calibration would keep its old slopes after a compute
       reset, and a region whose first valid slot is 5 would show the
       previous region's neutrals 0 to 4.
     - Each gate's enable is the registers' whole 1.1 load condition, the
       reset and the first slot's clear included.
     - equivalence of 1.2 with 1.1 (r12-eq-1, r12-eq-3), seen to fail on
       a variant whose ``annulus_min`` gate leaves out the reset, and the
       ``gaps`` and ``compute_reset`` runs (r12-fn-1)
   * - Editing ``rtl/`` in place would change the 1.0 rebuild and stop
       ECO 1's patch from applying. The 1.1 top's DEF also carried one
       comment line more than 1.0's, so a release record could not check it
       against 1.0's by its MD5 sum.
     - Release 1.2 is a patch applied after ECO 1's to a copy of the
       sources, with its own build folder and ``RELEASE=1.2``. The 1.1 top's
       final DEF is now 1.0's byte for byte (MD5
       ``41e25cda4cea489784b6a8183737fc74``), and its frozen check starts
       from 1.0's final database written in the schema that sign-off reads
       (top-eco1-frozen-2: frozen 6 of 6, every figure zero).
     - ``make r12-check-earlier`` in the release run, which compares the 1.0
       and 1.1 DEFs rebuilt from the 1.2 release commit with the released
       sums
   * - The plan asked for a 15% cut at both levels. With the tiles at 15%
       below 1.1, the block's goal would leave the top's own cells 10.9 mW
       against 12.73 mW in 1.1, and the top has too few registers that hold
       between loads to give that (the bus requests are estimated at
       0.55 mW, Release 1.2 power, Estimated saving).
     - The block's goal is twelve tiles at their goal of 15.25 mW plus the
       top's own 12.73 mW, 195.8 mW in all, so the top's own cells must not
       draw more than in 1.1.
     - power goals in puw_tile-r12 and puw_top-r12, and the top's own cells
       in the power record: 11.89 mW (top-r12-signoff-3). The first layout
       drew 13.15 mW (top-r12-signoff-2), because the tile's slower unit
       gates cost the top hold buffers; faster gates mended it.
   * - A release run cannot pass while power rows of the sign-off record
       are pending, and the plan said nothing of a power goal that stays
       missed.
     - If a power goal is still missed after three attempts,
       ``make signoff`` ends with SIGNOFF OPEN, and the README states that
       1.2 is not signed off on power.
     - the release run of 1.2 and the README. Every power goal was met, so
       nothing is pending.

Review of release 1.3
---------------------

Release 1.3 lays out release 1.2's netlist again in a smaller outline: the
tile sized at 58% for 1.2's cells and the top's 2:1 outline following from it
(Specification, Floorplan of release 1.3). The first row is the case that
started the release. One reading of its plan found five more cases in which
that plan would fail. The last column names the run or check that shows each
met.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Failing case
     - Fix
     - Covered by
   * - 1.2 kept 1.1's die, sized at 58% for 1.0's cells. Its unit gates
       replaced 3,202 hold multiplexers, so its tile ended at 52.6%
       (tile-r12-signoff-3), and twelve tiles and the top carried the empty
       area.
     - The tile is sized again at 58% for 1.2's routed cells (growth 1.062
       measured on 1.2) and the top's outline follows from it.
     - tile 7,987.2 um2 (1.2: 8,767.9) at 58.7% (tile-r13-signoff-2); top
       118,623.5 um2 (1.2: 129,103), die-area goals in puw_tile-r13 and
       puw_top-r13
   * - The 1.0 and 1.2 flows read the same scripts and ``config.mk`` files,
       so an edit for 1.3's outline, grid, strips or pins would re-lay 1.0
       and break every released sum.
     - 1.3's settings are passed by ``eco/r13.mk`` alone and its scripts lie
       in ``flow/r13/``; the two shared scripts that changed behave as before
       where the earlier flows use them. ``eco/r13_earlier.md5`` holds the
       full sums of all six earlier final DEFs.
     - ``make r13-check-earlier`` in the release run (six of six), and the
       rebuilds of 1.0 and 1.2 in the working checkout after each shared edit
   * - Power was to be judged on 1.2's 52.6% tile. At 58% the wires are
       denser, and the one measured cost was +0.27 mW a tile; growth from
       detours, the clock tree or repair buffers would spend the allowance
       unseen.
     - Power goals of 13.09 mW a tile and 169.3 mW for the block, and power
       by group of the first routed 1.3 tile against 1.2's before the top.
     - tile-r13-signoff-1 by group (``scripts/power_breakdown.py``): clock
       +0.10, combinational +0.17 mW, with the causes read in runs, Release
       1.3; goals met in tile-r13-signoff-2 and top-r13-signoff-2, and
       in top-r13-signoff-5 after the top's padding hold buffers were cut
   * - Utilization without the well taps reads about 0.8 points low, and the
       own floorplan check's band (56 to 66%) would pass a tile well away
       from 58%.
     - Utilization counts the taps, as sign-off's does; the own check holds
       the routed 1.3 tile between 57.0% and 59.0%.
     - the own floorplan check on the routed tile (58.7%) and its failure on
       1.2's tile (52.6%, ``make r13-floorplan-selftest``)
   * - Keeping 1.2's DEF keeps 1.2's die; ``place_pins`` orders the pins
       afresh; scaled positions move lane 0's south pins out of tile 0's
       span. Each breaks the integrator's pin order.
     - One 1.3 pin step reads each edge's order from 1.2's DEF and spaces
       the pins on their tracks, each lane within its own tile's span; the
       hand-off compare allows only outline and positions to change.
     - ``make handoff RELEASE=1.3``: the compare with 1.2's LEF and pin
       table, and its self-test, which fails on a pin moved to another edge
       and on two pins out of order
   * - Detailed routing started on an overflowing global route costs hours
       and hides its detours in the power.
     - Detailed routing starts only when the flow's global-route check
       passes (no gcell edge without a free track) and timing is nearly
       met; the derated overflow is recorded beside it.
     - runs, Release 1.3: r13-tile-1 (546 tracks over the derated capacity,
       none without a free track, setup +11.9 ps) and r13-top-3


Review of release 1.4
---------------------

Release 1.4 lays out 1.3's netlist again in 1.3's outline and pins and adds
planned clusters of spare cells, so that a small functional change found
after the base layers are made can be wired in metal alone (Specification,
Spare cells). The first row is the case that started the release. One
reading of its plan found five more cases in which that plan would fail. The
last column names the run or check that shows each met; the runs are in
runs, Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Failing case
     - Fix
     - Covered by
   * - No release held a spare cell. A fix found after the base layers are
       made would need every mask again.
     - Six clusters a tile and fourteen at the top, 129 and 294 cells, placed
       by query after global placement and kept through every later step.
     - the own spare check on both final DEFs (count by type and cluster,
       ties, open outputs, clock, scan enable and chain), and its failure on
       a removed spare, a moved tie and an unplanned spare
   * - Top mutant 24 (a charged valid bit of the store kept past a region's
       first slot) survives the sign-off command's mutants check, which runs
       only the testbench, and the directed bench that catches it is not a
       testbench run. ``tb/`` cannot take the case, since one added line
       there stops ECO 1's bench patch and every release after 1.0.
     - The case goes into 1.4's copy of the bench as a patch of its own
       (``eco/r14_bench.patch``, applied after ECO 1's), inside the gaps
       run, whose figures no record row holds. No run, check or case is
       taken out.
     - bench-r14-1 (the 1.4 bench passes on 1.2's sources), top-r14-signoff-2
       (mutants 100%, mutant 24 caught)
   * - A spare flop left without a clock makes the placed design's setup
       check, the sign-off command's constraint check and the hand-off
       read-back each fail on a register without a clock; with dont_touch it
       stops the clock tree builder.
     - Each cluster's flop is a scan flop with its data input tied, clocked
       from a leaf below the tile's root gate (at the top, from the clock of
       the logic that it serves), its scan enable on ``scan_en``, no
       dont_touch, and spliced into the chain ahead of its nearest flop. The
       spare gates keep dont_touch.
     - the own scan shift (tile chains 1,560, 1,563, 1,563, 1,560; 52 top
       chains traced port to port), the sign-off command's constraint checks
       in tile-r14-signoff-2 and top-r14-signoff-2, and the hand-off
       read-back with 3,021 of 3,021 registers clocked (handoff-1.4-1)
   * - The spares' area could push the tile out of its band of 57.0 to 59.0%
       (about 23 um2 of room at 1.3's 58.7%), and a cluster placed on an even
       pattern could sit where no path has slack to reach it.
     - The mix is sized to about half the room (13.1 um2 a tile). Clusters go
       where fixes are likely and slack allows them; the reach of each
       cluster is measured on 1.3's layouts and written into the
       Specification with the classes of change that metal alone cannot
       make.
     - the own floorplan check on the routed tile (58.75%), spare-reach-1
       (reach 9.9 to 155.6 um in the tile), Specification, Spare cells
   * - A metal-only change that was never tried can be found impossible only
       when it is needed: a spare whose pins the router cannot reach, a step
       that moves a cell or a fill, or a frozen check that cannot read the
       database.
     - A trial on a copy of the final tile that sign-off judged connects two
       spares by incremental routing alone, with no placement step and no
       fill touched, and is judged by the sign-off command's frozen check of
       the base layers with DRC and LVS. Its change is not released.
     - metal-trial-1 (frozen, DRC and LVS pass; 0 of 28,547 other nets
       routed again), and frozen failing on a fill cell moved by one site
   * - 1.3's hand-off compare lets positions change, so a 1.4 that moved a
       pin by one track would pass it and break the integrator's footprint.
     - A 1.4 branch of the compare requires the LEF and pin table to equal
       1.3's line for line.
     - handoff-1.4-1 (``make handoff RELEASE=1.4``): 153,374 LEF lines and
       1,940 pin-table lines equal to 1.3's, and the self-test, which fails
       on a pin moved by a single track

Review of release 1.5
---------------------

Release 1.5 is ECO 2, made in metal alone on 1.4's final layouts with 1.4's
spares: a read of an address in a tile's range that holds no register is
answered with zero data and no error, and the ring node moves from 0x50 to
0x52 (Interface, Register map and Register ring). One reading of the change
found five faults in its plan. The last column names the run that shows each
met; the runs are in runs, Release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Finding
     - Fix
     - Covered by
   * - Existing bench cases expect an error for an unmapped read: the
       compute reset run's probe of 0xB0FF, and three of the ring run's
       eleven errors (0x0004, 0xB108, 0x0FFF). Kept as they are, they fail
       correct 1.5 RTL.
     - The 1.5 bench patch changes them and drops none: the probe becomes a
       write to 0xB0FF, which must still be refused, and the ring run
       expects eight errors and checks the three reads for zero data and no
       error. The bus-stage reads of 0x0FF in that run become named cases
       with zero data, each followed by a write that must be refused.
     - bench-r15-1 (the 1.5 bench passes on 1.5's sources at both levels),
       tile-r15-signoff-2 and top-r15-signoff-1
   * - A run of the 1.5 bench on 1.4's sources fails at the node address
       before any unmapped case runs, so it shows nothing of them.
     - The bench names every new case and lists each failing one ahead of
       its verdict. Its node cases open every run; when they find the node
       executing at 0x50 and not 0x52, the run's other traffic goes to 0x50,
       so the tile's cases still show what they would on their own.
     - bench-one-patch-1: on 1.4 with the node patch alone, 133 failing
       cases in 4 runs, every one an unmapped case; with the tile patch
       alone, 64 in 12 runs, every one a node case
   * - A wrong 1.5 model patch would pass, since ``make test`` runs the
       model's tests on ``model/`` alone.
     - ``make r15-model-test`` runs them on 1.5's copy of the model, in
       ``make test`` (CI) and among the tile's judges of the 1.5 release run.
     - model-r15-1 (41 tests pass on 1.5's copy, 13 of them fail on 1.4's
       model), ci-1.5-1, rel-r15-2
   * - The integration notes would still give the node at 0x50.
     - Every statement of the two old outcomes in the documents is corrected
       or given its release: the Interface, the Specification, the
       integration notes' ring section, the microarchitecture's tile ports
       and this review's reset-access rows.
     - the documents of 1.5 (Integration notes, Calibration and the
       register ring, and What changed in 1.5)
   * - The unmapped addresses at the ends of the group gaps, 0x10F to
       0x138, would go unread, as would the far end of the window.
     - New cases read both ends of every gap (0x004 and 0x0FF, 0x108 and
       0x10F, 0x118 and 0x11F, 0x128 and 0x12F, 0x138 and 0xFFF) in tiles 0
       and 11, after every reset and each as the first access after one.
     - bench-r15-1, and bench-one-patch-1, where each of these cases
       fails on 1.4's tile

Review of release 1.6
---------------------

Release 1.6 is ECO 3, made in metal alone on 1.5's final top with two spares,
and the tile is 1.5's. A reading of the crossing, reset and constraint logic
of 1.5 found three faults. The last column names the runs that show each
met; the runs are in runs, Release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - A ring reset that falls just before the ring edge that launches an
       access reaches the launch through the synchronizer's asynchronous
       clear. The launch is the load enable of the 49 request registers and
       the next-state term of the request toggle, so each of them can
       resolve on its own, and the compute half can write a register that
       the frame did not name, or data that it did not carry.
     - high
     - The launch is gated by ``ring_tree_rst_n_q``, the register after the
       synchronizer, which changes only at an edge. The Interface's Resets
       gives which frames are executed, by the cycle of byte 7.
     - reset-edge-1 (case 1 fails on 1.5 in 3 of 9 phases and passes on
       1.6 in all), ``ring_reset`` frame-end trials in the sign-off's bench
   * - A compute reset that reaches the compute half about two cycles before
       the ring edge that takes an answer changes the held answer (to an
       error with zero data) while the ring half samples it, so a read can
       be acknowledged with data that neither the register nor the error
       path held.
     - low
     - The held answer has no reset. It changes only on a refusal or an
       answer, and the acknowledge gate on the synchronized compute reset
       already stops a toggle that the reset causes. The crossing's reason
       in the top's sign-off configuration says so.
     - reset-edge-1 (case 2 fails on 1.5 in 2 of 8 phases and passes on
       1.6 in all), ``compute_reset`` access probes in the sign-off's bench
   * - ``scan_en`` was held by case analysis in both modes, so no mode timed
       its tree into the scan flops' selects and the clock gates' test
       enables, and the port budgets given to it constrained nothing.
     - medium
     - The shift mode leaves ``scan_en`` free and times it at 100 MHz with
       its budget on ``clk`` into every select and clock gate on ``clk``;
       chain 51's 285 ``ring_clk`` selects stay held at 1 and untimed
       (signoff/pending). Timed, one top flop missed hold by 59 ps at SS,
       since its SE sat on the port's own net. ECO 3 moves that pin to the
       tree net of its nearest neighbour, so the port drives one buffer.
     - top-r16-signoff-3 and tile-r16-signoff-2 (shift mode), the flat
       timing check in shift (r16-checks-top-2); chain 51's 285 selects on
       ``ring_clk`` stay held and untimed (runs, Release 1.6)

