First synthesis and the column count
====================================

The grid's column count C could be 3 or 4. The rule was to take the value
whose whole block comes nearer the planned 348,000 cells at the first
synthesis, with registers kept, clock gates kept and flops mapped to a type
with a scan twin.

=======  ===========  ===========  ===============  ==================
C        Tile cells   Tile area    Top's own cells  12 tiles and top
=======  ===========  ===========  ===============  ==================
3        28,827       4,149 um2    7,186            353,110
4        34,007       4,869 um2    7,186            415,270
=======  ===========  ===========  ===============  ==================

C = 3 lands 1.5% above the plan and C = 4 19% above, so COLUMNS stays at 3,
the RTL's default. C = 4 would have cut no latency at the pins, because the
latency is fixed at 32 cycles for both.

The tile counted 6,239 registers, of which 3,112 belong to the grid and the
weight unit and are placed in slices. The top counted 2,995 registers, of which
372 form the out_start delay lines.
