====
Runs
====

Each run that decided something has a record in this folder. The following
table lists every run with the stage it reached. Timing is at the slow corner
(SS, 0.63 V, 100 C) with scan flops, clock gates, 5 % OCV and 27 ps / 8 ps
uncertainty; before the clock tree the clocks are ideal and hold is shown only
for reference. Overflow and DRC count are empty until a run reaches global and
detailed routing. The timing of R1 to R10, P2b and S1 is the sign-off
command's, on extracted parasitics (setup at SS, hold at FF); the overflow is
the number of gcell edges over capacity at global routing, and the area is the
standard cells' without fill, with the tiles and SRAMs at the top. P2c's
timing is the router's own, after routing.

===  =======  ========  ==========  ========  ========  =========  ========  ===  ==========
Run  Commit   Level     Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
===  =======  ========  ==========  ========  ========  =========  ========  ===  ==========
F1   621f757  rme_tile  placement   +35.6     0         -9.3                      3,300
F1   621f757  rme_tile  clock tree  +21.0     0         +6.9
F1   621f757  rme_top   placement   -60.5     -1,848    -6.8                      72,802
F1   621f757  rme_top   clock tree  -203.8    -5,302    +5.4
F2   7a7085f  rme_tile  placement   +69.1     0         -9.7                      3,351
F2   7a7085f  rme_tile  clock tree  +11.1     0         +6.1
F2   7a7085f  rme_top   placement   +38.7     0         -6.7                      75,204
R1   7a7085f  rme_tile  routed      +18.9     0         +15.3      0         0
R2   bc2da32  rme_tile  routed      +29.1     0         +11.9      0         0    3,470
R3   feb402c  rme_top   routed      +22.8     0         +13.7      1         0
R4   9ae774e  rme_top   routed      +47.6     0         +6.2       6         0
R5   299720a  rme_top   routed      +43.9     0         +13.6      2         0    75,517
R6   ce4cbe7  rme_top   routed      +43.9     0         +13.6      2         0    75,517
R7   80bb99c  rme_tile  routed      +29.1     0         +11.9      0         0    3,470
R7   80bb99c  rme_top   routed      +43.9     0         +13.6      2         0    75,517
R9   0d41558  rme_tile  routed      +29.1     0         +11.9      0         0    3,470
R9   0d41558  rme_top   routed      +43.9     0         +13.6      2         0    75,517
R10  ca937a3  rme_tile  routed      +29.1     0         +11.9      0         0    3,470
R10  ca937a3  rme_top   routed      +43.9     0         +13.6      2         0    75,517
P2b  9466c81  rme_tile  routed      +38.0     0         +15.5      0         0    3,551
P2c  2acf03f  rme_tile  routed      +25.2     0         +11.7      0         0    3,489
P2c  2acf03f  rme_top   routed      +9.3      0         +14.0      0         0
S1   d55d764  rme_tile  routed      +28.7     0         +11.9      0         0    3,489
S1   d55d764  rme_top   routed      +25.7     0         +11.2      0         0    73,657
===  =======  ========  ==========  ========  ========  =========  ========  ===  ==========

Records
=======

The records are listed in the order of the runs.

* ``lanes-and-cell-counts.rst``: the first cell counts by unit and the choice
  of LANES.
* ``f1-first-placement.rst``: run F1, the first placement of both levels, and
  the RTL changes that followed.
* ``f2-placement-closed.rst``: run F2, both levels placed within the target
  after those changes.
* ``bench-and-mutants.rst``: the sign-off command's bench, coverage and
  mutant runs on the RTL, and the CI run.
* ``r1-tile-routed.rst``: run R1, the tile routed, streamed and signed off
  once (SIGNOFF FAIL on clock slew and gate simulation).
* ``r2-tile-signed-off.rst``: run R2, the tile's clock tree of smaller
  clusters and stronger gates, and its passing sign-off.
* ``r3-top-routed.rst``: run R3, the top's balanced clock tree, routing and
  GDS, its whole sign-off runs and the flat checks across both levels.
* ``r4-top-grid.rst``: run R4, the top's power grid redrawn for its IR drop,
  and its whole sign-off run (SIGNOFF FAIL on clock-pin slew).
* ``r5-top-balanced-tree.rst``: run R5, the top's clock tree balanced for
  skew alone, the own checks across both levels, and its whole sign-off run.
* ``r6-rebuild.rst``: run R6, both levels rebuilt on a new machine and
  signed off again, and the bench's time on an idle machine.
* ``lane-check.rst``: the lane check in the gaps and workload runs, its
  faults, and the better tests of three mutants.
* ``covers-r1-r12.rst``: the bench runs ``positions`` and ``tail`` for the
  design review's covers of R1 and R12.
* ``handoff.rst``: the first hand-off views of both levels and their
  read-backs.
* ``r7-closure.rst``: run R7, both levels signed off with the outline goals,
  and run R8, the release run, which had not ended at the top.
* ``r9-release.rst``: run R9, release 1.0, both levels signed off at the
  release bars on one clean rebuild, and the hand-off views.
* ``equiv-top.rst``: the top's synthesized netlist proved equal to its RTL,
  the window's products included, and the fault that the proof must fail on.
* ``r10-release.rst``: run R10, release 1.0.1, both levels signed off at the
  release bars on a clean rebuild with release 1.0's layouts, the drain-step
  cover, the top's proof and every port arc in the hand-off, and CI in lanes.
* ``p1-power-analysis.rst``: run P1, release 1.0.1's power by kind, unit and
  register group, and the changes chosen from it.
* ``p2-power-changes.rst``: run P2, the power changes on routed layouts: the
  tile at 11.01 mW and the top at 149.97 mW, the outline and clock fixes that
  followed, and what was not run.
* ``s1-shift-mode.rst``: run S1, the shift mode timed through every clock
  gate, the assertions off from scan shift until reset, and a whole sign-off
  run that passed at both levels.
* ``b1-bench-time.rst``: run B1, the cause of the bench's rise with the power
  changes, three attempts to mend it, and the bench time after them.
