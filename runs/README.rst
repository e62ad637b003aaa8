Runs
====

Each row is a run that decided something, failed ones too. Timing is setup at
the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), in ps;
"own" marks the project's single-corner timing on the flow's extraction,
"sign-off" the sign-off command's. Area is the standard-cell area after the
stage. Overflow is gcell edges over the router's derated capacity at the last
global-route pass; DRC is the router's violation count.

===================  =====  ===========  ========  ======  ======  ========  ===  ============  ========================
Run                  Level  Stage        WNS       TNS     Hold    Overflow  DRC  Area (um2)    Record
===================  =====  ===========  ========  ======  ======  ========  ===  ============  ========================
first-synthesis      both   synthesis    n/a       n/a     n/a     n/a       n/a  4,149 tile    first_synthesis.rst
tile-place-1         tile   placement    +22.6     0       +0.6    n/a       n/a  4,604         tile_place_1.rst
top-place-1          top    placement    -275.6    -50511  n/a     n/a       n/a  n/a           top_place_1.rst
tile-route-1         tile   GDS          +30.7     0       +8.1    4,210     0    4,854         tile_route_1.rst
tile-route-2         tile   GDS          +19.6     0       +7.1    10        0    4,884         tile_route_2.rst
tile-signoff-3       tile   sign-off     +28.2     0       +7.6    n/a       0    4,822         tile_signoff_3.rst
tile-route-4         tile   GDS          +24.9     0       +4.6    n/a       0    4,827         tile_route_4.rst
tile-signoff-4       tile   sign-off     +31.3     0       +5.3    n/a       0    4,827         tile_signoff_4.rst
top-route-2          top    GDS, own     -19.7     n/a     +6.5    n/a       0    n/a           top_route_scan.rst
top-route-4          top    GDS, own     -36.5     n/a     +4.7    2         0    n/a           top_route_scan.rst
top-route-5          top    sign-off     -54.5     -635    +14.7   n/a       0    n/a           top_route_scan.rst
tile-route-5         tile   GDS          +19.2     0       +8.9    n/a       0    n/a           tile_route_5.rst
top-route-6          top    GDS, own     -28.7     -193    +16.3   n/a       0    n/a           top_route_scan.rst
top-route-7          top    GDS, own     -59.2     -817    -3.8    n/a       0    n/a           top_route_scan.rst
tile-route-6         tile   GDS          +9.1      0       +8.3    n/a       0    n/a           tile_route_6.rst
top-route-8          top    GDS, own     -3.3      -4      +15.7   n/a       0    n/a           top_route_scan.rst
top-route-9          top    GDS, own     -0.3      -0.3    +8.6    n/a       0    n/a           top_route_scan.rst
tile-signoff-6       tile   sign-off     +18.5     0       +8.2    n/a       0    4,821         tile_signoff_6.rst
top-signoff-1        top    sign-off     +1.7      0       +14.4   n/a       0    2,651         top_signoff_2.rst
top-signoff-2        top    sign-off     +7.6      0       +8.1    n/a       0    2,497         top_signoff_2.rst
eco-1                both   ECO          +9.1      0       +8.1    n/a       0    n/a           eco_stage.rst
checks-1             top    own checks   -0.6      n/a     +11.7   n/a       n/a  n/a           own_checks.rst
top-route-10         top    sign-off     +41.3     0       +8.1    3         0    n/a           top_route_reset_fix.rst
top-route-11         top    sign-off     -17.0     -42     -6.2    n/a       0    n/a           top_route_reset_fix.rst
top-route-12         top    ECO          -1.0      -1      +15.1   8         0    n/a           top_route_reset_fix.rst
top-route-13         top    sign-off     -10.5     -15     +13.0   8         0    n/a           top_route_reset_fix.rst
top-route-14         top    sign-off     +13.5     0       +13.1   4         0    n/a           top_route_reset_fix.rst
tile-signoff-7       tile   sign-off     +18.5     0       +8.2    n/a       0    4,821         signoff_release.rst
top-signoff-3        top    sign-off     +13.5     0       +13.1   n/a       0    2,743         signoff_release.rst
tile-signoff-8       tile   sign-off     +18.5     0       +8.2    n/a       0    4,821         signoff_release.rst
top-signoff-4        top    sign-off     +13.5     0       +13.1   n/a       0    2,743         signoff_release.rst
handoff-release      top    hand-off     +17.9     n/a     +13.1   n/a       n/a  n/a           signoff_release.rst
ci-release           both   CI           n/a       n/a     n/a     n/a       n/a  n/a           signoff_release.rst
eco1-tile-1          tile   ECO, GDS     +6.6      0       +10.2   n/a       0    4,825         eco1.rst
eco1-top-1           top    GDS, own     +12.5     0       +15.0   n/a       n/a  2,743         eco1.rst
eco1-tile-check-1    tile   sign-off     +7.5      0       +8.1    n/a       n/a  4,825         eco1.rst
eco1-top-check-1     top    sign-off     +13.5     0       +13.1   n/a       n/a  2,743         eco1.rst
tile-eco1-signoff-1  tile   sign-off     +7.5      0       +8.1    n/a       0    4,825         eco1.rst
tile-eco1-signoff-2  tile   sign-off     +7.5      0       +8.1    n/a       0    4,825         eco1.rst
top-eco1-signoff-1   top    sign-off     +13.5     0       +13.1   n/a       0    2,743         eco1.rst
handoff-1.1          top    hand-off     +17.9     n/a     +13.1   n/a       n/a  n/a           eco1.rst
tile-eco1-signoff-3  tile   sign-off     +7.5      0       +8.1    n/a       0    4,825         eco1.rst
top-eco1-signoff-2   top    sign-off     +13.5     0       +13.1   n/a       0    2,743         eco1.rst
handoff-1.1-2        top    hand-off     +17.9     n/a     +13.1   n/a       n/a  n/a           eco1.rst
ci-1.1               both   CI           n/a       n/a     n/a     n/a       n/a  n/a           eco1.rst
r12-fn-1             both   function     n/a       n/a     n/a     n/a       n/a  n/a           r12.rst
r12-eq-1             both   equivalence  n/a       n/a     n/a     n/a       n/a  n/a           verification.rst
r12-eq-3             both   equivalence  n/a       n/a     n/a     n/a       n/a  n/a           verification.rst
r12-tile-1           tile   GDS, own     +18.5     0       +9.1    329       0    n/a           r12.rst
tile-r12-signoff-1   tile   sign-off     +18.4     0       +7.5    n/a       0    4,454         r12.rst
r12-top-1            top    GDS, own     +3.8      0       +15.2   1         0    n/a           r12.rst
r12-tile-2           tile   GDS, own     +7.5      0       +8.2    n/a       0    n/a           r12.rst
tile-r12-signoff-2   tile   sign-off     +7.7      0       +6.1    n/a       0    4,442         r12.rst
r12-top-2            top    GDS, own     +51.0     0       +15.1   n/a       0    n/a           r12.rst
handoff-1.2-1        top    hand-off     n/a       n/a     n/a     n/a       n/a  n/a           r12.rst
r12-top-3            top    GDS, own     +4.2      0       +15.1   n/a       0    n/a           r12.rst
top-r12-signoff-1    top    sign-off     n/a       n/a     n/a     n/a       n/a  n/a           r12.rst
top-r12-signoff-2    top    sign-off     +4.2      0       +13.1   n/a       0    2,940         r12.rst
handoff-1.2-2        top    hand-off     +7.2      n/a     +13.1   n/a       n/a  n/a           r12.rst
r12-tile-3           tile   GDS, own     +4.3      0       +8.9    n/a       0    n/a           r12.rst
r12-top-4            top    GDS, own     +33.5     0       +15.0   n/a       0    n/a           r12.rst
tile-r12-signoff-3   tile   sign-off     +4.2      0       +6.8    n/a       0    4,400         r12.rst
top-r12-signoff-3    top    sign-off     +33.9     0       +13.1   n/a       0    2,573         r12.rst
handoff-1.2-3        top    hand-off     +31.1     n/a     +13.1   n/a       n/a  n/a           r12.rst
top-eco1-frozen-2    top    frozen       n/a       n/a     n/a     n/a       n/a  n/a           r12.rst
tile-r12-signoff-4   tile   sign-off     +4.2      0       +6.8    n/a       0    4,400         r12.rst
top-r12-signoff-4    top    sign-off     +33.9     0       +13.1   n/a       0    2,573         r12.rst
handoff-1.2-4        top    hand-off     +31.1     n/a     +13.1   n/a       n/a  n/a           r12.rst
ci-1.2               both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r12.rst
r13-areas-1          top    areas        n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
r13-eco1-1           tile   ECO          n/a       n/a     n/a     n/a       0    n/a           r13.rst
r13-tile-1           tile   GDS, own     +7.9      0       +6.0    546       0    n/a           r13.rst
tile-r13-signoff-1   tile   sign-off     +8.6      0       +4.1    n/a       0    4,465         r13.rst
r13-tile-2           tile   global, own  +11.9     0       +3.8    2,040     n/a  n/a           r13.rst
r13-earlier-1        all    rebuild      n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
r13-top-1            top    GDS, own     +50.1     0       +15.0   5         0    n/a           r13.rst
top-r13-signoff-1    top    sign-off     +50.4     0       +13.0   n/a       0    3,000         r13.rst
r13-top-1b           top    GDS, own     +9.3      0       +15.0   10        0    n/a           r13.rst
r13-pdn-1            top    placement    n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
r13-top-2            top    global, own  +90.1     0       +10.4   43        n/a  n/a           r13.rst
r13-top-3            top    GDS, own     +46.9     0       +15.1   1         0    n/a           r13.rst
tile-r13-signoff-2   tile   sign-off     +8.6      0       +4.1    n/a       0    4,465         r13.rst
r13-checks-tile-1    tile   own checks   n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
top-r13-signoff-2    top    sign-off     +46.9     0       +13.1   n/a       0    2,767         r13.rst
r13-checks-top-1     top    own checks   +29.0     n/a     +4.0    n/a       n/a  n/a           r13.rst
handoff-1.3-2        top    hand-off     +45.2     n/a     +13.1   n/a       n/a  n/a           r13.rst
r13-fn-1             both   function     n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
tile-r13-signoff-3   tile   sign-off     +8.6      0       +4.1    n/a       0    4,465         r13.rst
top-r13-signoff-3    top    sign-off     +46.9     0       +13.1   n/a       0    2,767         r13.rst
handoff-1.3-3        top    hand-off     +45.2     n/a     +13.1   n/a       n/a  n/a           r13.rst
ci-1.3-1             both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
ci-1.3-3             both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
store-clear-1        top    function     n/a       n/a     n/a     n/a       n/a  n/a           verification.rst
tile-r13-signoff-4   tile   sign-off     +8.6      0       +4.1    n/a       0    4,465         r13.rst
top-r13-signoff-4    top    sign-off     +46.9     0       +13.1   n/a       0    2,767         r13.rst
ci-1.3-4             both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
tile-r12-signoff-5   tile   sign-off     +4.2      0       +6.8    n/a       0    4,400         r12.rst
top-r12-signoff-5    top    sign-off     +33.9     0       +13.1   n/a       0    2,573         r12.rst
hold-read-1          top    analysis     n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
r13-top-hold-1       top    GDS, own     +4.5      0       +15.1   n/a       0    n/a           r13.rst
r13-top-hold-2       top    GDS, own     +40.2     0       +15.1   1         0    n/a           r13.rst
r13-checks-top-2     top    own checks   +29.0     n/a     +4.0    n/a       n/a  n/a           r13.rst
top-r13-signoff-5    top    sign-off     +40.1     0       +13.1   n/a       0    2,603         r13.rst
tile-r13-signoff-5   tile   sign-off     +8.6      0       +4.1    n/a       0    4,465         r13.rst
top-r13-signoff-6    top    sign-off     +40.1     0       +13.1   n/a       0    2,603         r13.rst
handoff-1.3-4        top    hand-off     +37.9     n/a     +13.1   n/a       n/a  n/a           r13.rst
ci-1.3-5             both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r13.rst
tile-r14-signoff-1   tile   sign-off     +5.5      0       +6.7    n/a       0    4,463         r14.rst
top-r14-signoff-1    top    sign-off     +3.5      0       +13.0   n/a       0    2,685         r14.rst
tile-r14-signoff-2   tile   sign-off     +12.1     0       +6.9    n/a       0    4,472         r14.rst
top-r14-signoff-2    top    sign-off     +21.4     0       +13.1   n/a       0    2,662         r14.rst
metal-trial-1        tile   trial        n/a       n/a     n/a     n/a       0    n/a           r14.rst
rel-r14-1            both   release      n/a       n/a     n/a     n/a       n/a  n/a           r14.rst
spare-reach-1        both   analysis     n/a       n/a     n/a     n/a       n/a  n/a           r14.rst
r14-checks-tile-1    tile   own checks   n/a       n/a     n/a     n/a       n/a  n/a           r14.rst
r14-checks-top-1     top    own checks   +15.0     n/a     +6.9    n/a       n/a  n/a           r14.rst
ci-1.4-1             both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r14.rst
ci-1.4-2             both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r14.rst
tile-r14-signoff-3   tile   sign-off     +12.1     0       +6.9    n/a       0    4,472         r14.rst
top-r14-signoff-3    top    sign-off     +21.4     0       +13.1   n/a       0    2,662         r14.rst
handoff-1.4-1        top    hand-off     +21.3     n/a     +13.1   n/a       n/a  n/a           r14.rst
eco2-tile-1          tile   ECO, own     -223.3    -223.3  n/a     n/a       0    4,472         r15.rst
eco2-tile-2          tile   ECO, own     +6.5      0       n/a     n/a       0    4,472         r15.rst
eco2-top-1           top    ECO          n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
eco2-top-2           top    ECO          n/a       n/a     n/a     n/a       0    2,662         r15.rst
eco2-repeat-1        both   ECO          n/a       n/a     n/a     n/a       0    n/a           r15.rst
model-r15-1          both   function     n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
bench-r15-1          both   function     n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
bench-one-patch-1    both   function     n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
tile-r15-signoff-1   tile   sign-off     +12.1     0       +6.9    n/a       0    4,472         r15.rst
changed-paths-1      both   analysis     n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
r15-checks-tile-1    tile   own checks   n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
tile-r15-signoff-2   tile   sign-off     +12.1     0       +6.9    n/a       0    4,472         r15.rst
r15-checks-top-1     top    own checks   +15.0     n/a     +6.9    n/a       n/a  n/a           r15.rst
top-r15-signoff-1    top    sign-off     +21.4     0       +13.1   n/a       0    2,662         r15.rst
handoff-1.5-1        top    hand-off     +21.3     n/a     +13.1   n/a       n/a  n/a           r15.rst
rel-r15-1            both   release      n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
tile-r15-signoff-3   tile   sign-off     +12.1     0       +6.9    n/a       0    4,472         r15.rst
top-r15-signoff-2    top    sign-off     +21.4     0       +13.1   n/a       0    2,662         r15.rst
rel-r15-2            both   release      n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
r12-eq-r15-1         both   equivalence  n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
ci-1.5-1             both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r15.rst
reset-edge-1         both   function     n/a       n/a     n/a     n/a       n/a  n/a           r16.rst
r16-top-5            top    ECO 3        n/a       n/a     n/a     n/a       n/a  n/a           r16.rst
top-r16-signoff-1    top    sign-off     n/a       n/a     n/a     n/a       0    n/a           r16.rst
r16-shift-1          top    analysis     n/a       n/a     n/a     n/a       n/a  n/a           r16.rst
r16-shift-2          top    analysis     +250.9    n/a     +1.3    n/a       n/a  n/a           r16.rst
r16-shift-3          top    analysis     -4,822.6  n/a     n/a     n/a       n/a  n/a           r16.rst
repro-1              both   rebuild      n/a       n/a     n/a     n/a       n/a  n/a           r16.rst
top-r16-signoff-2    top    sign-off     +18.9     0       +1.3    n/a       0    2,662         r16.rst
r16-checks-tile-1    tile   own checks   n/a       n/a     n/a     n/a       n/a  n/a           r16.rst
changed-paths-r16-1  top    analysis     n/a       n/a     n/a     n/a       n/a  n/a           r16.rst
handoff-1.6-1        top    hand-off     +21.3     n/a     +1.9    n/a       n/a  n/a           r16.rst
tile-r16-signoff-1   tile   sign-off     +12.1     0       +6.9    n/a       0    4,472         r16.rst
tile-r16-signoff-2   tile   sign-off     +12.1     0       +6.9    n/a       0    4,472         r16.rst
r16-checks-top-2     top    own checks   +15.0     n/a     +1.2    n/a       n/a  n/a           r16.rst
top-r16-signoff-3    top    sign-off     +18.9     0       +1.3    n/a       0    2,662         r16.rst
rel-r16-1            both   release      n/a       n/a     n/a     n/a       n/a  n/a           r16.rst
rel-r16-2            both   release      +18.9     0       +1.3    n/a       0    n/a           r16.rst
ci-1.6-1             both   CI           n/a       n/a     n/a     n/a       n/a  n/a           r16.rst
===================  =====  ===========  ========  ======  ======  ========  ===  ============  ========================

The release run is tile-signoff-8 and top-signoff-4: one ``make signoff``
with the release bars from a clean clone of commit ``bd4d0bc``, both levels
``SIGNOFF PASS``. tile-signoff-7 and top-signoff-3 were the same target on
commit ``3beb827``; the tile passed and the top's run was cut off in its DRC
deck by the machine's shutdown, without a verdict. Their record is
signoff_release.rst, with the hand-off's read-back (handoff-release) and CI on
the release commit (ci-release). ``signoff.csv`` holds the figures that the
sign-off command compares each run with: the tile's from tile-signoff-6, the
top's renewed with ``--record`` on the layout of top-route-14.

Release 1.1 is ECO 1 on those layouts (eco1.rst). eco1-tile-1 and eco1-top-1
are the ECO stage of each level, eco1-tile-check-1 and eco1-top-check-1 the
sign-off command's layout and timing checks on them, and tile-eco1-signoff-1 a
whole run of the ECO tile with ``--record``. The release run is
tile-eco1-signoff-2 and top-eco1-signoff-1: one ``make signoff`` with the
release bars from a clean clone of commit ``23d0949``, both ECO levels
``SIGNOFF PASS``, with the hand-off of 1.1 (handoff-1.1) in the same clone.
The rows of ``puw_tile-eco1`` and ``puw_top-eco1`` in ``signoff.csv`` come from
tile-eco1-signoff-1 and from ``--record`` runs of the top's checks on the same
layouts.
tile-eco1-signoff-3 and top-eco1-signoff-2 repeat the release run on a
replacement machine, from a clean clone of commit ``db5f652``, with the same
verdicts, final DEFs and figures, and its hand-off (handoff-1.1-2); ci-1.1 is
``.ci/run`` on the same commit.

Release 1.2 adds unit clock gates and lays both levels out again (r12.rst).
tile-r12-signoff-3 and top-r12-signoff-3 wrote the rows of ``puw_tile-r12``
and ``puw_top-r12`` with ``--record``. The release run is tile-r12-signoff-4
and top-r12-signoff-4: one ``make signoff`` with the release bars from a
clean clone of commit ``1812bac``, both levels ``SIGNOFF PASS``, which also
rebuilt 1.0's and 1.1's final DEFs to their released sums, with the hand-off
of 1.2 (handoff-1.2-4) in the same clone. ci-1.2 is ``.ci/run`` in a fresh
clone of commit ``15251ea`` with an empty HOME.

Release 1.3 lays 1.2's netlist out again in a smaller outline (r13.rst).
tile-r13-signoff-2 and top-r13-signoff-2 wrote the rows of ``puw_tile-r13``
and ``puw_top-r13`` with ``--record``. The release run is tile-r13-signoff-3
and top-r13-signoff-3: one ``make signoff RELEASE=1.3`` with the release bars
from a clean clone of commit ``6ba41a5``, both levels ``SIGNOFF PASS``, which
also rebuilt the six final DEFs of 1.0, 1.1 and 1.2 to their released sums,
with the hand-off of 1.3 (handoff-1.3-3) in the same clone
(r13_release_excerpt.txt). ci-1.3-1, ``.ci/run`` in a fresh clone of
``a439ca6`` with an empty HOME, FAILED after 45 min: in 1.0's
``function-top`` the sign-off command's mutants check stopped with its
synthesis front end not finished after 45 minutes (patience 3); every other
part that ran passed, the 1.3 function checks among them. A second run
(ci-1.3-2, on ``33813bb``'s parent) was lost with its machine before it
ended, so its result is unknown. ci-1.3-3, ``.ci/run`` in a fresh clone of
``33813bb`` with an empty HOME on a newly installed machine, passed in 13 min
50 s (exit 0). Every part of ``make test`` passed there, and the mutants
check of 1.0's top took 823 s, under a third of the time-out that stopped
ci-1.3-1. Why that run's front end was slower was not found. ci-1.2 took
13 min on the same suite less the 1.3 checks.

tile-r13-signoff-4 and top-r13-signoff-4 repeat the release run of 1.3 on a
newly installed machine with the same tool versions: one ``make signoff
RELEASE=1.3`` with the release bars in a clean clone of ``33813bb``, 03:10
to 04:14 UTC. Both levels gave ``SIGNOFF PASS`` with the figures of the
-3 runs, every own check passed, the six earlier final DEFs matched their
sums, and the 1.3 DEFs came out at ``d9d57551`` and ``468a68ca`` again.
ci-1.3-4 is ``.ci/run`` in a fresh clone of ``303c3d3``, which adds the
directed bench of the store's clear to ``make test``. It passed in 15 min
(04:15 to 04:31 UTC), with 890 s for the mutants check of 1.0's top.
tile-r12-signoff-5 and top-r12-signoff-5 are one ``make signoff RELEASE=1.2``
with the release bars in the same clone, 04:32 to 05:32 UTC. Both levels of
1.2 gave ``SIGNOFF PASS`` with the figures of tile-r12-signoff-4 and
top-r12-signoff-4, and every own check passed.

hold-read-1 traced the hold buffers of the 1.2 and 1.3 tops, and
r13-top-hold-1 and -2 tried two fixes (r13.rst, The top's hold buffers).
top-r13-signoff-5 wrote the new row of ``puw_top-r13`` with ``--record`` on
r13-top-hold-2's top. The tile's own run that its ``levels`` check reads is
tile-r13-signoff-4, on the same tile GDS. The release run of that top is
tile-r13-signoff-5 and top-r13-signoff-6: one ``make signoff RELEASE=1.3``
with the release bars in a clean clone of ``412edab``, fast-forwarded to
``5a6d2b4`` (the record row alone) before its top sign-off, 06:29 to 07:30
UTC. Both levels gave ``SIGNOFF PASS``, the six earlier final DEFs matched
their sums, and the hand-off of 1.3 passed in the same clone
(handoff-1.3-4). ci-1.3-5 is ``.ci/run`` in a fresh clone of ``8b33436``
with an empty HOME: it passed in 14 min (07:36 to 07:50 UTC).

rel-r14-2 is the release run of 1.4: one ``make signoff RELEASE=1.4
SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 CHECK_THREADS=2`` in a clean clone of
``3530427`` with build/ linked to an empty folder, from 15:09 to 16:23 UTC.
It rebuilt every layout, matched the eight earlier final DEFs to their sums,
gave the 1.4 DEFs of the working checkout again (tile ``5a139367``, top
``04f7af6a``), and signed off both levels (tile-r14-signoff-3,
top-r14-signoff-3), with every own check passing. handoff-1.4-1 is ``make
handoff RELEASE=1.4`` in the same clone. ci-1.4-1 is ``.ci/run`` in a fresh
clone of ``3530427`` with an empty HOME: it passed in 19 min 28 s (15:10 to
15:30 UTC), with 1,029 s for the mutants check of 1.4's top. ci-1.4-2
is the same on ``ff14797``, which makes 1.4 the default and adds the
documents: it passed in 1,017 s (16:26 to 16:43 UTC).

rel-r15-2 is the release run of 1.5: one ``make signoff RELEASE=1.5
SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 CHECK_THREADS=2`` in a clean clone of
``7f206cd`` with build/ linked to an empty folder, from 21:50 to 23:38 UTC. It
rebuilt every layout, matched the ten earlier final DEFs to their sums, gave
the 1.5 DEFs of the working checkout again (tile ``edf3211c``, top
``323cd854``) and signed off both levels (tile-r15-signoff-3,
top-r15-signoff-2), with every own check passing, but failed in one part:
the self-test of the 1.2 proofs gave no answer beside the sign-offs, and
passed when run alone in the same clone (r12-eq-r15-1). 1.4 stays the
default until a release run of 1.5 passes (runs, Release 1.5). ci-1.5-1 is
``.ci/run`` in a fresh clone of ``74f7e94`` with an empty HOME: it passed in
1,523 s beside the release run.

Release 1.6 is ECO 3 on 1.5's top (r16.rst). reset-edge-1 is the four-state
bench of resets at a clock edge on 1.5's and 1.6's sources, r16-top-1 to
r16-top-5 the change script's runs, of which the fifth is released, and
r16-shift-1 to r16-shift-3 the three scratch timings of the shift mode's
``scan_en`` into chain 51. top-r16-signoff-1 was stopped on an equivalence
failure of r16-top-4, and top-r16-signoff-2 passed every check but the
levels and record, which need the tile's own run first. tile-r16-signoff-2
and top-r16-signoff-3 are the whole runs with ``--record`` on the released
layouts. repro-1 is a clean build of 1.0 to 1.6 after the top's flow began
to hold ``scan_en`` in its shift hold repair, which made the twelve earlier
DEFs again. rel-r16-2 is the release run of 1.6, one ``make signoff RELEASE=1.6
SIGNOFF_FLAGS=--release`` in a clean clone of ``d5eba61``: every part passed,
with both levels ``SIGNOFF PASS`` and the twelve earlier DEFs to their sums. ci-1.6-1 is ``.ci/run`` alone in a
fresh clone of ``e3716ab`` with an empty HOME: it passed in 1,069 s.
