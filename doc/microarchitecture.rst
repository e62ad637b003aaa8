Microarchitecture
=================

The block is hardened in two levels. ``puw_tile`` is placed twelve times
(instances ``u_tile[0].u_core`` to ``u_tile[11].u_core``, one in each block
``u_tile[t]`` of a generate loop in ``puw_top``), and
``puw_top`` holds the input strip, the output collector, the ring node, the
crossing into the compute clock, the calibration bus and the reset tree.
Everything in the tile runs on ``clk``. The ring node and the ring half of the
crossing run on ``ring_clk``.

Tile ports
----------

Every tile input is registered inside the tile, except the terms of the root
clock gate's enable. Every tile output comes straight from a register.

=====================  =====  ===  ==================================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ==================================================
``clk``                1      in   tile clock pin, ungated
``rst_n``              1      in   synchronous reset from the top's tree, active low
``wake_lane``          1      in   the lane registers hold something for the tile
``wake_cal``           1      in   a calibration access to this tile is outstanding
``in_framed``          1      in   the lane registers hold a slot of an accepted region
``in_slot``            4      in   slot number, 0 to 11, meaningful with ``in_framed``
``in_region``          2      in   calibration group of the region, with ``in_framed``,
                                   held through the region's twelve slots
``in_neu_valid``       1      in   neutral of this slot, low while ``in_framed`` is low
``in_neu_data``        48     in   neutral word
``in_chg_valid``       1      in   charged of this slot, low while ``in_framed`` is low
``in_chg_data``        34     in   charged pT, eta and phi (word bits 33:0)
``in_error_start``     1      in   an ignored start, to count
``in_error_stray``     2      in   dropped neutral (bit 0) and charged (bit 1), to count
``cal_req_valid``      1      in   calibration request for this tile, one cycle
``cal_req_write``      1      in   write (1) or read (0)
``cal_req_addr``       12     in   register address within the tile
``cal_req_wdata``      32     in   write data
``cal_rsp_valid``      1      out  answer, one cycle
``cal_rsp_error``      1      out  a write that hits no writable register, and up to
                                   1.4 a read that hits no register
``cal_rsp_rdata``      32     out  read data, zero unless a register is read
``out_valid``          1      out  output slot holds a weighted neutral
``out_data``           48     out  weighted neutral word, zero when not valid
``scan_en``            1      in   scan shift enable, also the clock gates' test enable
``scan_in``            4      in   scan chain inputs
``scan_out``           4      out  scan chain outputs, held low in the RTL
=====================  =====  ===  ==================================================

Tile timing
-----------

Slot s of a region is at the tile's inputs one cycle after it is at the
block's pins, and its output word leaves the tile's ``out_*`` ports exactly 30
cycles later. The top's output register adds one more, which gives the
block's 32. A calibration request at the tile's ports in cycle k is answered
at ``cal_rsp_*`` in cycle k+2. A slot or calibration request may first come
in the second cycle in which ``rst_n`` is high. ``out_valid`` and
``out_data`` are low from the second cycle after ``rst_n`` falls. A region
whose slot 0 reaches the tile after a write's answer is weighted with the new
value, and one whose output slot 11 left before the write's request with the
old.

The root clock gate of the tile is enabled by the OR of the tile's own busy
state and three wake terms, each a register of the top at the tile's clock
pin: ``wake_lane``, ``wake_cal`` and the reset (``rst_n`` low). The strip
raises ``wake_lane`` in the cycle in which its registers hold a valid slot of
an accepted region, a dropped candidate or an ignored start, so a region with
no valid candidate never wakes the tile. From the first valid slot the tile
keeps itself awake until the region's slot 11 has been stored and every
result has left its output register. Slots before the first valid one are
empty, and the tile clears its load bank's valid bits when it stores the
first slot of a region.

Unit clock gates
----------------

From release 1.2 the registers that hold a value between loads sit behind
unit gates below the root gate (Specification, Clocks, clock gating and
scan). Each gate is a ``puw_clock_gate`` in the unit that it serves, with
``scan_en`` as its test enable. Its enable is the registers' load
condition of 1.1, ORed with the unit's reset (``!rst_n``) wherever the
registers have one. The gated registers keep their 1.1 reset and next value,
with the hold taken out.

=======================  ======================================  =========  ================================================
Unit                     Gate                                    Registers  Enable besides the reset
=======================  ======================================  =========  ================================================
``puw_store``            ``g_bank[b].u_valid_gate``              24 a bank  ``write_enable`` for bank b
``puw_store``            ``g_bank[b].g_slot[s].u_data_gate``     82 a slot  ``write_enable`` for bank b and ``write_slot`` s
``puw_tile_cal``         ``u_annulus_min_gate``,                 15 each    a write request whose address hits the register
                         ``u_annulus_max_gate``
``puw_tile_cal``         ``g_group[g].g_eta[f].u_eta_gate``      12 each    a write request to field f (0 to 3) of group g
``puw_tile_cal``         ``g_group[g].g_slope[k].u_slope_gate``  32 each    a write request to field 4 + k of group g
``puw_tile_cal``         ``u_start_gate``, ``u_stray_gate``      16 each    ``error_start``, either bit of ``error_stray``
``puw_pe``               ``u_east_gate``                         28         ``close_q``
``puw_pe``, column 0     ``g_neutral_gate.u_neutral_gate``       21         ``neu_load``
``puw_cal_stage`` (top)  ``u_request_gate``                      49         ``load`` alone, since the word has no reset
=======================  ======================================  =========  ================================================

Store
  The valid bits of a bank's twelve slots share one gate, opened by any
  write to the bank, because a gate a slot would cover only two flops. Under
  it the write sets the written slot's valid bits and, on a region's first
  slot (``write_first``), clears those of the slots below it, as in 1.1. So
  the clear goes through although the cleared slots are not written. Each
  slot's neutral and charged words (48 and 34 bits) have a gate of their own.
  That makes 13 gates a bank.

Calibration
  Every register of the map has its own gate: the two annulus bounds, and in
  each of the four groups the center eta, the three bin edges and the four
  slope sets. The enable decodes the request register (``request_q`` and
  ``write_q`` with the address) and leaves out the access's failed term,
  because a write that hits a register never fails. The two error counters
  had no enable in 1.1 and added zero in a cycle without an event, so their
  gates open on an event to count. The request and answer registers keep the
  clock. That makes 36 gates.

Grid
  Every element gates its east sum, which changes only in the cycle after a
  batch's last term (``close_q``), when the accumulator and the west partial
  sum are added. Only column 0 loads its neutral operand on the schedule
  (``neu_load``, high when the row's batch index is 0). The other columns
  take the operand from the west in every cycle and keep the clock, so the
  parameter ``NEUTRAL_GATE`` of ``puw_pe`` is set by ``puw_grid`` for
  column 0 alone. That makes 4C + 4 gates, 16 at C = 3.

Calibration bus
  Each of the six stages gates its request word (tile, write flag, address
  and write data). Stage 0 takes every request, and a later stage only one
  for a tile of its pair or east of it. The word has no reset in 1.1, so the
  gate opens on ``load`` alone. The stage's valid, wake and answer registers
  keep the clock, and ``scan_en`` reaches the stages through a new input of
  ``puw_cal_bus``.

Reset tree
----------

``rst_n`` passes a two-flop synchronizer (``puw_reset_sync``, asserted
asynchronously, released on ``clk``), then one tree register, then one
register for each lane, which drives the tile's ``rst_n`` port and the
lane's strip. The tile registers ``rst_n`` once more, and the strip of lane t
uses its own register at the same stage. The first accepted start is thus in
cycle E+4, where E is the first edge at which ``rst_n`` is high.

``ring_rst_n`` passes its own two-flop synchronizer on ``ring_clk``, then one
register. Each domain's synchronized reset also crosses into the other half
of the bridge through a synchronizer, and each half stays in reset until the
other half's reset has crossed back.

The synchronizers' outputs fall at any phase of their clock, so each feeds
its own domain's register alone, which resolves the level by the next edge.
The node's launch is gated by that register (``ring_tree_rst_n_q``), and
never by the synchronizer, so the request registers and the request toggle
load together or not at all. The compute half's held answer (``error_q`` and
``rdata_q``) has no reset, because the ring half may be taking it while the
compute reset arrives. It changes only on a refusal or an answer, which need
an access in flight. A toggle that a compute reset causes is not taken,
because the ring half counts the acknowledge only while its synchronized
view of the compute reset is high.

Calibration bus
---------------

The compute half of the bridge sits in the west block. It sends a request east
along the north strip with a register stage every two tiles, and the answer
returns the same way. The bridge decodes bits 15:12 of the address. For a
value of 12 to 15 it answers with an error at once and sends nothing. For a
tile, it sends the request to that tile alone, raises that tile's
``wake_cal`` register (at the tile's clock pin) until the answer is back,
and accepts an answer only while its pending flag is set.
