Top placement and first route
=============================

The first run of the top with a preliminary abstract of the placed tile (a
trial clock tree gave 185 to 222 ps of insertion at SS).

The die is 495.720 by 247.860 um. Its height is the tile's 224.1 um plus two
strips of 40 rows and two margins, and its width is twice the height. The
tiles sit in one row with 2.214 um channels, west to east in lane order,
leaving a west block of 24 um. Each tile origin lies on both the placement
grid and the M5 pitch, so that the tile's pins fall on the top's tracks.

Placed timing at SS was WNS -275.6 ps and TNS -50,511 ps. Every failing path
ran through a scan port::

  scan_en to u_tile[11..4] scan_en          -276 to -176 ps
  tile scan_out to scan_out[*]              about -240 ps
  scan_en to the top's own SE pins

Without the scan ports the placed WNS was +73.8 ps, from a tile's
``cal_rsp_valid`` to a calibration bus stage.

Diagnosis: both levels had given the scan ports 40% of the period outside,
so the top had no time for its 460 um of wire from the west edge to the far
tiles, and scan_en was timed as a functional signal.

Fix: scan_en is held by case analysis in each mode (0 in func, 1 in shift),
and the tile's scan ports got budgets derived from the top's floorplan (inputs
arrive 65% into the period, outputs are due 70% before its end), which leaves
the top about 240 ps for the wire.

The first route on the same views had no overflow and no router violations,
with slow-corner setup at -236.8 ps (+19.1 ps without the scan ports) and
fast-corner hold at -6.5 ps on two tile scan inputs. Candidate inputs cost
7,744 hold buffers, because the mean-arrival reference is derated early and
the capture clock late.
