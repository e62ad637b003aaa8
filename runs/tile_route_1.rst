Tile to GDS, first routed runs
==============================

The tile went through the clock tree, repair at both corners, global and
detailed routing, fill and GDS, and then through two whole sign-off runs.

The clock tree sits behind the tile's root clock gate, which the tree step
finds by query and upsizes. Clock wires are estimated on M5, and the tree is
built of SLVT buffers with a skew bound of 30 ps. After the tree the SDC is
read again with ``::clock_tree_built`` set, and setup and hold are repaired at
the slow and fast corners.

First sign-off (tile-signoff-1)
-------------------------------

Everything passed except three items::

  fail gatesim  synth/test=workload, final/test=workload: BENCH FAIL,
                groups and bins: 191 seen, at least 192 expected
  fail ir       drop/VDD 1.0669 % (at most 1), 7.47 mV at clkbuf_leaf_93
                drop/VSS 1.0073 % (at most 1), 7.05 mV at clkbuf_leaf_93
  error record  runs/signoff.csv has no row for puw_tile

The gate-level failure came from a bench that was being changed while the run
went on. The drop peaked in the middle of the tile, under the M5 strap whose
via stacks also made the worst global-route hot spot.

Fix
---

The M5 straps moved 2.7 um off the middle, with an extra pair at each edge.
That halved the hot spot (65 to 32 tracks short before the fix) and took the
static drop to 0.55%. The placer now aims its routability at 0.9, because its
own estimate had the busiest 1% of the die at 1.09. Scan ports in functional
mode got budgets derived from the top's floorplan, and scan_en is now held by
case analysis in each mode. Synthesis reran with the new constraints.

Second sign-off (tile-signoff-2)
--------------------------------

Every check passed except ``record``, which needs a run with ``--record``.

========================  ===========  ===========
Figure                    Before       After
========================  ===========  ===========
static drop, VDD          1.07%        0.55%
setup WNS, SS (func)      n/a          +30.7 ps
hold WNS, FF (func)       n/a          +10.1 ps
hold WNS, FF (shift)      n/a          +8.1 ps
clock insertion, SS       192 ps       205 ps
clock skew                n/a          17 ps
port-register spread      n/a          5.5 ps
clock slew, TT            n/a          35.7 ps
utilization               59.9%        60.8%
placed cells              n/a          31,555
router violations         0            0
power (workload)          n/a          18.15 mW
========================  ===========  ===========

The insertion delay stayed at 195 to 230 ps over five tree trials (gate at
the pin, inverters, leaf sizes, cluster size), against the constraints'
estimate of 200 ps. The path is the root buffer (27 ps), the gate (54 ps) and
three buffer levels.

Global route after the resynthesis shows 4,210 gcell edges over the router's
derated capacity, against 13 before, with no edge short of real tracks.
Detailed routing still finished clean in six iterations. The cause is not
known yet; the edge straps and the case analysis were each ruled out.
