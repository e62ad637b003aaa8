Tile sign-off at 58% utilization (tile-signoff-3)
=================================================

A whole ``signoff run`` with ``--record`` on the tile of tile-route-2, eight
jobs, 24 minutes.

Result: 25 checks passed, one failed::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_root_gate.u_icg/SE 0.3214 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst u_root_gate.u_icg/SE 0.3214 ns (at most 0.32)
  SIGNOFF FAIL puw_tile (not signed off): 25 passed; failed: electrical

==========================  ==============
Figure                      tile-signoff-3
==========================  ==============
setup WNS, SS               +28.2 ps
hold WNS, FF                +7.6 ps
die area                    8,767.9 um2
core area                   8,479.2 um2
cell area                   4,821.6 um2
wire length                 221,550 um
power, workload, TT         18.0 mW
timed endpoints             25,132
==========================  ==============

Diagnosis
---------

The pin is the root clock gate's test enable, at the end of the scan enable
tree. Timing the sign-off netlist, constraints and extraction in OpenSTA shows
the chain: an INVx2 drives 16 inverters of the tree (33 fF, 265 ps of slew at
SS), and the next INVx2 drives 16 scan flops and the gate 87 um away (307 ps
at its output, 321 ps at the gate). Both came from placement's timing repair.
Both modes hold ``scan_en`` by case analysis, and the flow's repair leaves a
constant net alone, so nothing after placement looked at these slews.

Two fixes were tried and dropped:

- A slew margin of 20% for the flow's repair (tile-route-3, separate build
  folder): the same two INVx2 came out, since the net stays constant.
- A routed ECO with the case analysis lifted for the session: the router's own
  extraction read 146 ps at the gate, well under any bound, so it changed
  nothing there; with the scan enable's paths timed it spent its effort on
  them instead (setup to -612 ps in that session) and was abandoned.

Fix
---

After the clock tree, every buffer or inverter of the scan enable tree that
drives eight loads or more is raised to a drive of 4, before the last
detailed placement (tile clock repair script). See tile-route-4.
