=====================================================
R7 and R8: whole runs with the outline goals, release
=====================================================

The specification's limits now carry outline goals on ``die_area_um2``: at
most 5,500 um2 for ``rme_tile`` and 177,500 um2 for ``rme_top`` (commit
80bb99c). Run R7 is the whole ``make signoff`` on that commit. Run R8 is the
release run on commit d8cd81f, which adds the lane check, the bench runs
``positions`` and ``tail``, coverage in CI, the shared loading file of the
flat checks and the hand-off target. Both runs rebuilt the layouts from an
empty build folder, and the top's final DEF came out byte-identical in both.

R7: commit 80bb99c
==================

``make signoff SIGNOFF_JOBS=6 THREADS=8`` (no ``--record``), on a machine
loaded by other runs. The top's run took 2 h 40 min.

* ``rme_tile``: SIGNOFF PASS, 28 checks passed, goals among them; die
  5,421.43 um2 against 5,500; setup +29.1 ps, hold +11.9 ps, 11.65 mW; the
  record check found every figure within 2 % of ``runs/signoff.csv``.
* ``rme_top``: SIGNOFF PASS, 30 checks passed, goals among them; die
  174,896.96 um2 against 177,500; setup +43.9 ps, hold +13.6 ps, IR drop
  1.23 %, 177.82 mW, 34,624 timed endpoints; bench map period 5,327 cycles.
* Own checks, all passed: flat timing (+23.2 ps setup and +32.8 ps hold at
  SS, +209.0 ps and +12.6 ps at FF; broadcast paths +124.5 ps setup and
  +93.0 ps hold, stall paths +318.4 ps and +112.1 ps at their worst corners),
  flat clock skew (top 70.6, 50.5 and 45.4 ps at SS, TT and FF; tile 34.9,
  27.8 and 24.7 ps), reset states, scan shift, floorplan and SLVT.

The whole run of this commit printed ``7 passed, 0 failed``. The lane check
and the two new bench runs did not exist yet at this commit.

R8: release run on commit d8cd81f
=================================

A clean clone of d8cd81f in a folder of its own, with an empty build folder.
The first start, ``SIGNOFF_OPTIONS="--release --record"``, ended at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own`` at both levels. The second start, on the same clone
and its fresh build, runs ``make signoff SIGNOFF_JOBS=10 THREADS=8
SIGNOFF_OPTIONS=--release``.

* ``rme_tile``: SIGNOFF PASS at the release bars, 27 checks passed, with the
  same figures as R7; mutants 30 of 30 and 19 of 20 (control), coverage
  100 % of lines and branches. The lock check was not applicable: the clone
  stood outside the project's own folder, where no lock file lies to compare
  with.
* ``rme_top``: at landing the run had not ended. All 24 checks that had
  finished passed: size, structure, design, equiv, bench (eleven runs),
  coverage, crossings, rtl, gatesim (eleven runs on both netlists),
  placement, mutants, grid, electrical, parasitics, slack, corners, drc, lvs,
  macros, power, exceptions, clocks, constrained and sdc. The ir, routing,
  levels, goals and record items had not printed, and the own checks and
  ``make handoff`` had not started. The run was stopped with the session.

Parts of the hand-off were built in the same clone beside the run, from its
final layouts: the top's Liberty at three corners, the standalone SDC of both
modes at both levels, and the flat port arcs. The arc comparison passed at
both corners, 668 arcs each; the worst is ``m_res_tdata[63]``, late, Liberty
611.2 ps against 642.1 ps flat at SS (31.6 ps allowed) and 362.3 ps against
380.4 ps at FF (19.2 ps allowed). The comparison fails on a Liberty whose
setup arc of ``m_res_tready`` is 100 ps later (100.6 ps off, 3.1 ps allowed).

CI
==

``.ci/run`` on a clean clone of d8cd81f with an empty HOME and four threads,
beside the release run: 10 passed, 0 failed, 1,580 s. The function steps now
run coverage at both levels and took 431 s and 678 s; CI took 1,341 s on
commit 23c6937 of the same content in those steps, over the 20 minutes that
CI aims at, on a loaded machine.

Open
====

* The release: a whole run on one commit that ends SIGNOFF PASS at both
  levels with the lane check among the own checks, then ``make handoff``
  with its manifest. R8's top run needs about 80 minutes on an idle machine
  at ten jobs. Its clone must stand beside the project's folder, so that the
  lock check compares the limits.
* The bench's eleven runs were not timed on an idle machine. In whole runs
  they took 68 s (tile) and 75 s (top), and 78 s in a bench-only run with the
  release beside it; the nine runs of R6 took 28.1 s idle.
