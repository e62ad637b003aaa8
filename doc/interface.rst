Interface
=========

Ergene-PUW weights the neutral candidates of each calorimeter region for
pileup. It has twelve lanes, one per region tile. Each lane takes a region of
12 neutral and 12 charged candidates, forms the pileup weight of every neutral
from the charged candidates around it, and returns the neutrals with their pT
scaled by that weight. Calibration is written and read over a byte-wide
register ring on its own clock.

This page gives everything that can be seen at the ports and registers of
``puw_top``, fully enough to verify the block from it.

Cycles
------

Cycle k of a clock is the period that begins at its rising edge k. An input
is "in cycle k" when it is stable around edge k+1, where the block samples it.
An output is "in cycle k" when it changes just after edge k. Latencies below
are differences of cycle numbers in this sense.

Ports
-----

==================  =========  =====  ==========  =====  ==============================================
Port                Width      Dir    Clock       Edge   Meaning
==================  =========  =====  ==========  =====  ==============================================
``clk``             1          in                 west   compute clock, 1.122 GHz (891 ps)
``rst_n``           1          in     async       west   compute reset, active low
``ring_clk``        1          in                 west   ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      1          in     async       west   ring reset, active low
``ring_in_data``    8          in     ring_clk    west   ring bytes from the previous node
``ring_in_frame``   1          in     ring_clk    west   frame strobe, high on all eight bytes of a frame
``ring_out_data``   8          out    ring_clk    west   ring bytes to the next node
``ring_out_frame``  1          out    ring_clk    west   frame strobe to the next node
``cand_start``      12         in     clk         south  slot 0 of a region, bit t for lane t
``cand_region``     24         in     clk         south  calibration group of the region, bits 2t+1:2t
``cand_neu_valid``  12         in     clk         south  neutral slot holds a candidate
``cand_neu_data``   12 x 48    in     clk         south  neutral candidate words, bits 48t+47:48t
``cand_chg_valid``  12         in     clk         south  charged slot holds a candidate
``cand_chg_data``   12 x 48    in     clk         south  charged candidate words
``out_start``       12         out    clk         north  output slot 0 of a region
``out_valid``       12         out    clk         north  output slot holds a weighted neutral
``out_data``        12 x 48    out    clk         north  weighted neutral words
``scan_en``         1          in     both        west   scan shift enable, low in functional mode
``scan_in``         52         in     both        west   scan chain inputs
``scan_out``        52         out    both        west   scan chain outputs
==================  =========  =====  ==========  =====  ==============================================

Lane t of every bus belongs to tile t. Scan chains 4t to 4t+3 run through
tile t, chains 48 to 50 through the top's compute registers and chain 51
through the ring registers. Scan is inserted after synthesis, so in the RTL
``scan_out`` is held low and ``scan_in`` is unread. ``scan_en`` is low in
functional mode and drives the test enable of every clock gate.

Candidate word
--------------

======  =====================================================================
Bits    Field
======  =====================================================================
13:0    pT, unsigned, 0.25 GeV per count
23:14   eta, signed two's complement, pi/720 per count, from the region center
33:24   phi, signed two's complement, pi/720 per count, from the region center
47:34   identification and quality, passed through on neutrals, unused on charged
======  =====================================================================

Regions and slots
-----------------

Each lane frames its own regions. A start (``cand_start[t]`` high in cycle T)
is accepted when T is at least 12 cycles after the last accepted start of the
lane, or when the lane has accepted no start since reset. The accepted region then
owns cycles T to T+11, which are its slots 0 to 11. In slot s,
``cand_neu_valid[t]`` and ``cand_neu_data[t]`` give neutral s and
``cand_chg_valid[t]`` and ``cand_chg_data[t]`` give charged s. A slot whose
valid is low is empty. ``cand_region[2t+1:2t]`` is sampled with an accepted
start and selects the calibration group that weights the region.

A start in cycles T+1 to T+11 of an accepted region is ignored and counted in
``COUNT_START``. The region in progress carries on unchanged. A start in cycle
T+12 is accepted, so regions can follow each other with no gap.

A valid candidate in a cycle that belongs to no accepted region is dropped and
counted in ``COUNT_STRAY``, once for each lane bit (a cycle with both valids
high counts two). Data words of empty or dropped slots are ignored.

A region with no valid candidate is still a region: it produces its
``out_start`` and twelve empty output slots, but it does not wake the tile.

Outputs
-------

A region accepted in cycle T gives ``out_start[t]`` high in cycle T+32 and
its output slot s in cycle T+32+s, for s from 0 to 11. ``out_start[t]`` is
low in every other cycle. In output slot s, ``out_valid[t]`` equals the valid
of neutral s, and ``out_data[t]`` holds the neutral's word with bits 13:0
replaced by the weighted pT. In every cycle in which ``out_valid[t]`` is low,
``out_data[t]`` is zero.

The latency is therefore 32 cycles for every slot, and a lane delivers one
region every 12 cycles. From a region's last input candidate (slot 11) to its
last weighted neutral the latency is also 32 cycles, against a budget of 38.

Weighting
---------

The output depends only on the region's 24 candidates, its calibration group
g, and the tile's calibration registers. All arithmetic is on integers.

For every neutral n and charged c that are both valid:

1. ``dEta = clip(eta_n - eta_c)`` and ``dPhi = clip(phi_n - phi_c)``, where
   ``clip`` limits to the range -127 to +127. There is no wrap of phi: both
   values are relative to the same region center.
2. ``dR2 = dEta*dEta + dPhi*dPhi``, from 0 to 32,258.
3. The pair counts only inside the annulus
   ``ANNULUS_MIN < dR2 <= ANNULUS_MAX``. Since ``ANNULUS_MIN`` is at least 0,
   a counted pair has ``dR2 >= 1``.
4. ``p`` is the position of the leading one of ``dR2`` (0 to 14), and ``m``
   is the two bits below it, ``m = ((dR2 << 2) >> p) & 3``.
5. The mantissa table is ``MANT = [255, 204, 170, 146]``, which is
   ``floor(256 / (1 + m/4))`` with 256 held to 255.
6. The contribution is ``y = (pT_c * MANT[m] * 256) >> p`` (truncated), an
   approximation of 2^16 pT_c / dR2.

The row sum of neutral n is ``S_n = min(sum of y over counted pairs, 2^28 - 1)``.
The hardware adds with saturation at every step, which gives the same value
because every term is non-negative.

The weight of neutral n is then formed as follows:

1. ``L = 0`` when ``S_n = 0``. Otherwise ``e = floor(log2(S_n))`` (0 to 27),
   ``f`` is the three bits below the leading one, ``f = ((S_n << 3) >> e) & 7``,
   and ``L = 8*e + f`` (0 to 223).
2. ``A = |CENTER_ETA[g] + eta_n|`` and the bin is
   ``k = (A >= EDGE0[g]) + (A >= EDGE1[g]) + (A >= EDGE2[g])``, from 0 to 3.
   The edges need not be ordered.
3. ``P = min(pT_n >> 2, 255)``, the neutral's pT in GeV, held to 255.
4. With ``a``, ``b`` (signed) and ``zL``, ``zP`` (unsigned) from ``SET[g][k]``:
   ``W = a*(L - zL) + b*(P - zP)``.
5. ``w = clamp(W >> 4, 0, 256)``, where the shift is arithmetic (it rounds
   toward minus infinity).
6. The weighted pT is ``(pT_n * w) >> 8`` (truncated), and the output word is
   the neutral's word with bits 13:0 replaced by it. A weight of 256 returns
   ``pT_n`` exactly.

After reset every calibration register is zero, so every pair is outside the
annulus and every weight is zero. An invalid neutral gives an empty output
slot whatever its charged candidates are.

Worked example, group 0 with ``CENTER_ETA = 0``, edges 100, 200, 300,
``ANNULUS_MIN = 4``, ``ANNULUS_MAX = 5000`` and ``SET[0][0] = a 16, b 8, zL 64, zP 2``:
a neutral with pT 40 (10 GeV), eta 10, phi 0 and one charged with pT 64,
eta 30, phi -20 give dEta = -20, dPhi = 20, dR2 = 800, p = 9, m = 2,
MANT = 170, y = 64*170*256 >> 9 = 5440, L = 8*12 + 2 = 98 (5440 is
1010101000000 in binary), A = 10, k = 0, P = 10,
W = 16*34 + 8*8 = 608, w = 38, weighted pT = 40*38 >> 8 = 5.

A weight at the ceiling, in the same region with ``SET[0][0] = a 16, b 28,
zL 64, zP 128``: a neutral with pT 1023 (255.75 GeV) and the same position and
charged candidate gives L = 98 as before, P = 255, W = 16*34 + 28*127 = 4,100,
W >> 4 = 256, w = 256 and weighted pT = 1023*256 >> 8 = 1023.

Release 1.0 held the weight to 255 (``w = clamp(W >> 4, 0, 255)``). Every
weight from 0 to 255 gives the same output in both releases, so only a neutral
whose ``W >> 4`` is 256 or more comes out differently. Release 1.0 returned
such a neutral ``ceil(pT_n / 256)`` counts low, which is one count (0.25 GeV)
at every pT from 0.25 to 64 GeV and about 0.4% (0.39 to 0.78%) above 64 GeV.
In the example above it gave 1023*255 >> 8 = 1019.

Register ring
-------------

A frame is eight bytes, and ``ring_in_frame`` is high on all eight of them
and low for at least one cycle between frames.

====  ==================================================================
Byte  Contents
====  ==================================================================
0     node address
1     command: bit 0 write (1) or read (0), bit 6 acknowledge, bit 7 error,
      bits 5:1 reserved and passed unchanged
2     register address, bits 15:8
3     register address, bits 7:0
4-7   data, most significant byte first
====  ==================================================================

The node forwards every byte and strobe with a latency of exactly 16 ring
cycles: what is at ``ring_in_*`` in ring cycle k is at ``ring_out_*`` in ring
cycle k+16, changed only as below.

=======================  ============
Release                  Node address
=======================  ============
1.5 and later            0x52
1.0 to 1.4               0x50
=======================  ============

The node executes a frame when all of these hold: the strobe was low in the
cycle before byte 0 and in the cycle after byte 7 (so it was high for exactly
eight cycles), byte 0 is the node's address, and bits 7:6 of byte 1 are zero.
A frame cut short by a reset anywhere upstream is therefore forwarded as it
came and executed by nobody, and so are back-to-back frames with no low cycle
between them. From 1.5 a frame whose byte 0 is 0x50 belongs to another node
of the chip's ring, and this block forwards it as it came without executing
it.

For an executed frame whose byte 7 is in ring cycle a, the node starts the
access after cycle a+1, once it has seen the strobe fall. Byte 1 of the frame
leaves in ring cycle a+10 and bytes 4 to 7 in cycles a+13 to a+16. The access
must be answered before byte 1 leaves:

- answered with no error: byte 1 leaves with bit 6 set. For a read, bytes 4
  to 7 leave carrying the register's value, or zero for an address that
  holds no register (Register map).
- answered with an error, or not answered in time, or refused: byte 1 leaves
  with bit 7 set and bit 6 clear, and bytes 4 to 7 pass unchanged.

An access is refused, and not carried out, when the compute domain is in
reset or an earlier access of this node has not yet been answered. An access
that misses the deadline may still be carried out later. In normal operation
an access takes about 5 ring cycles, so the deadline is not reached.

Register map
------------

Register addresses are 16 bits. Bits 15:12 select tile 0 to 11, and bits 11:0
the register within the tile. Values 12 to 15 of bits 15:12 select nothing,
and a read or write there is answered with an error. Every tile holds the same
set of registers.

========================  ======  ====  ===========================================
Address (bits 11:0)       Bits    Kind  Contents
========================  ======  ====  ===========================================
0x000 ``ANNULUS_MIN``     14:0    RW    lower bound of dR2, exclusive
0x001 ``ANNULUS_MAX``     14:0    RW    upper bound of dR2, inclusive
0x002 ``COUNT_START``     15:0    RO    ignored starts, wraps at 2^16
0x003 ``COUNT_STRAY``     15:0    RO    dropped candidates, wraps at 2^16
0x100 + 16g               11:0    RW    ``CENTER_ETA[g]``, signed, eta counts
0x101 + 16g               11:0    RW    ``EDGE0[g]``, unsigned
0x102 + 16g               11:0    RW    ``EDGE1[g]``, unsigned
0x103 + 16g               11:0    RW    ``EDGE2[g]``, unsigned
0x104 + 16g + k           31:0    RW    ``SET[g][k]``: a in 31:24, b in 23:16 (both
                                        signed), zL in 15:8, zP in 7:0
========================  ======  ====  ===========================================

g is the calibration group (0 to 3) and k the \|eta\| bin (0 to 3). Unused bits
read as zero and ignore writes. All registers reset to zero.

The other addresses of a tile's range hold no register: 0x004 to 0x0FF,
0x108 to 0x10F, 0x118 to 0x11F, 0x128 to 0x12F and 0x138 to 0xFFF. The
table below gives the answer to every kind of access. Release 1.5 changed
one row, so that software can read a tile's whole window in one sweep: a
read of an address that holds no register is now answered with zero data
and no error. An access answered with an error changes nothing.

===========================================  ======================  ======================
Access                                       1.5 and later           1.0 to 1.4
===========================================  ======================  ======================
read of a register, counters included        its value, no error     its value, no error
write of a read-write register               written, no error       written, no error
write of ``COUNT_START`` or ``COUNT_STRAY``  error                   error
read of an address that holds no register    zero, no error          error
write of an address that holds no register   error                   error
read or write with bits 15:12 from 12 to 15  error                   error
===========================================  ======================  ======================

Calibration timing
------------------

A write reaches its tile some compute cycles after the frame's last byte and
before its byte 1 leaves the node. A region whose slot 0 comes after the
write frame's byte 1 has left ``ring_out_data`` is weighted with the new
value, and one whose output slot 11 came before the write frame's byte 0 was
at ``ring_in_data`` is weighted with the old. A region in flight during the
write may use either value, and may use both:

- for a register of a group (``CENTER_ETA``, ``EDGE*``, ``SET``), each neutral
  is weighted entirely with the old value or entirely with the new one;
- for ``ANNULUS_MIN`` and ``ANNULUS_MAX``, each pair is judged with the old or
  the new bound, so a row sum can mix them.

A read returns the value after every earlier write. A counter read returns
the count of the events at the pins up to 1 + t/2 compute cycles after the
access starts, in tile t (t/2 rounded down), or one cycle later when the
access's toggle takes one more compute edge to cross.

Resets
------

Both resets are asserted asynchronously and released synchronously. Each must
be held low for at least four ring cycles, with both clocks running.

The compute reset ``rst_n`` acts through a synchronizer and a pipelined
tree, so its effects follow it by a few cycles. If ``rst_n`` falls in cycle R
and stays low:

- every compute register, the calibration and the counters included, is
  cleared, except the crossing's held answer (Microarchitecture, Reset
  tree);
- ``out_start``, ``out_valid`` and ``out_data`` are low from cycle R+4,
  until regions accepted after the release come out;
- candidates and starts are ignored and not counted;
- the ring node refuses every access that reaches it, so each executed frame
  leaves with its error flag.

An access that is already in flight when ``rst_n`` falls is either answered
with its own result or refused with the error flag. It never carries the
answer or read data of an earlier access.

Let edge E be the first rising edge of ``clk`` at which ``rst_n`` is high. A
start in cycle E+4 or later is accepted. A start or valid candidate in an
earlier cycle is ignored without being counted. A region that was in flight
when the reset came is lost. Output slots due in cycles R to R+3 come out as
without the reset, and none of the lost region's later slots appears.

The ring reset ``ring_rst_n`` acts on the node and the ring half of the
crossing. The compute domain carries on, with its calibration. If
``ring_rst_n`` falls in ring cycle r, frames are executed by the cycle of
their byte 7 as follows:

- byte 7 in cycle r-1 or earlier: executed as without the reset. An access
  that has started is carried out, but its answer reaches the ring only if
  the frame has left the node by cycle r+1;
- byte 7 in cycle r: not executed, or executed whole if ``ring_rst_n`` fell
  within the setup and hold window of the ``ring_clk`` edge that ends cycle
  r;
- byte 7 in cycle r+1 or later, until the release: not executed.

An access is never carried out with fields of two frames. Let edge F be the
first rising edge of ``ring_clk`` at which ``ring_rst_n`` is high. In cycles r
and r+1 ``ring_out_frame`` and ``ring_out_data`` are as without the reset,
and they are low from r+2 to F+17. Bytes in cycle F+2 and later are
forwarded, and earlier ones are dropped. A frame whose byte 0 is in cycle F+3
or later can be executed. Bytes in the forwarding path when the reset came
are lost, so no complete frame is left behind by a reset in mid-forward.

After either reset the two halves of the crossing wait for each other. An
access that starts within 8 ring cycles after the later release may be
refused, and a later one is not refused for the reset. No access is ever
carried out twice, and no answer of an earlier access completes a later one.

Where requests meet
-------------------

============================================  ====================================================
Case                                          Outcome
============================================  ====================================================
start inside an accepted region                ignored and counted, the region carries on
valid slot outside any region                  dropped and counted
two accesses to the node, the second before    the second is refused with the error flag
the first is answered
ring access while the compute domain is in     refused with the error flag
reset
calibration write while a region is in         as in Calibration timing
flight
counter read while an event is counted         the read returns the value before or after
frame for this node without the low cycle      not executed, forwarded as it came
before or after it
frame whose byte 0 is 0x50, from 1.5           not executed, forwarded as it came
============================================  ====================================================
