Tile placement, first run
=========================

The first run of the tile's flow on the real RTL, through detailed placement
at 891 ps with scan flops swapped in, the register slices placed, OCV derates
and uncertainty, and an ideal clock.

The outline came from the scan-swapped cell area (4,604 um2) and the taps at
58%, with the height about 6.2 times the width: a core of 36.072 by 223.56 um
in a die of 37.152 by 224.64 um. Placement reached 59.9% utilization.

=======================  ===========
Figure                   Value
=======================  ===========
setup WNS at SS          +22.6 ps
setup TNS at SS          0
hold WNS at FF           +0.6 ps (before hold repair)
SLVT share               4.8% of cells
slice registers          3,112, worst distance from site 0.000 um
scan chains              4, of 1,559 to 1,560 flops
=======================  ===========

The worst paths all sit in the PE's stage 4, the product of pT and mantissa,
and end on ``product_q[21]``::

  Startpoint: u_grid.g_row[2].g_column[1].u_pe.fraction_q[0]
  Endpoint:   u_grid.g_row[2].g_column[1].u_pe.product_q[21]
  24 cells, data arrival 801.1 ps, required 822.1 ps, slack 21.0 ps

The next are the same stage in other PEs and the weight unit's pT times
weight (``u_weight.product_pt_q[16:14]``, +27 ps). The fraction bits fan out
to 18 loads before the adder tree. This stage has the least margin left for
the clock tree, so it is the one to watch after the tree.
