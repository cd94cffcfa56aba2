======================================
R10: release 1.0.1 on commit ca937a3
======================================

Run R10 is the release run of 1.0.1. Commit ca937a3 was cloned into a folder
beside the project's own, so that the lock check compares the limits, with a
build folder that was a link to a new, empty folder. The run was::

    make signoff SIGNOFF_JOBS=10 THREADS=8 SIGNOFF_OPTIONS=--release
    make -j 4 handoff THREADS=4

The RTL, constraints and flow scripts of ca937a3 are those of release 1.0
(0d41558). The commits between them changed the testbench (the drain-step
cover of design review R1 and shorter end-of-run waits), the hand-off's port
arc comparison, the equivalence script and the own check ``equiv-top``, the
lanes of CI, and records.

1. Rebuild
==========

Both levels were rebuilt from the RTL to their merged GDS in 5 minutes, the
tile's three views included. The final DEFs are byte-identical to those of
R9, as the following table shows, so the layouts of release 1.0 stand. The
merged GDS files differ from R9's only in the dates of their library and
structure records (178 records in the tile's, 270 in the top's), as a
record-by-record comparison of the two files showed.

========  ===================================================================
Level     SHA-256 of ``final/final.def``, R9 and R10
========  ===================================================================
rme_tile  8f60553ef968e412dd03186d41240aaa21ca36f561cb5982dd640f5d4483b611
rme_top   fd2f63c306b60cb373b91b4c38d735a3817938a5bb9650995a09b3504ad32a12
========  ===================================================================

The tile's sign-off run took 14 minutes, the top's 2 h 4 min at ten jobs
with no other run beside it, and the own checks 36 minutes after them, so
``make signoff`` took 2 h 58 min in all.

2. Sign-off
===========

Both levels passed at the release bars, as the following lines of
``build/signoff-logs`` show.

.. code-block:: text

   SIGNOFF PASS rme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures are given in the following table. The record check found
every figure within 2 % of ``runs/signoff.csv``. The power differs from R9's
by 0.5 % and 0.3 %, because the changed bench gives the power check other
activity.

========================  ===============  ===============
Figure                    rme_tile         rme_top
========================  ===============  ===============
Die area (um2)            5,421.43         174,896.96
Setup slack at SS         +29.1 ps         +43.9 ps
Hold slack at FF          +11.9 ps         +13.6 ps
Clock-pin slew at TT      54.3 ps          48.4 ps
Static IR drop            0.82 %           1.24 %
Power                     11.71 mW         178.38 mW
Timed endpoints           16,930           34,624
Lines, branches covered   100 %, 100 %     99.3 %, 97.3 %
Mutants caught            30 of 30, 19 of  30 of 30, 20 of
                          20 (control)     20 (control)
Bench map period          5,327 cycles     5,327 cycles
Bench runs together       65.4 s           63.2 s
========================  ===============  ===============

The tile's one surviving mutant is still the reset value of ``hold_q``
(item 93), which the lane check's reset rule catches.

3. Exit criteria and covers
===========================

E1 to E3 were shown in this one rebuild, as follows.

* E1: SIGNOFF PASS at both levels (section 2). Flat timing across both
  levels passed: the broadcast paths (624 ends) have +124.5 ps of setup at
  SS and +93.0 ps of hold at FF, the stall paths (8 ends) +318.4 ps and
  +112.1 ps, and over all ends the worst are +23.2 ps at SS and +12.6 ps at
  FF. Flat clock skew: top 70.6, 50.5 and 45.4 ps at SS, TT and FF, tile
  34.9, 27.8 and 24.7 ps, against 100 ps.
* E2: the three gaps runs gave records bit-exact with the model at both
  levels, on the RTL and in gate simulation of both netlists. The lane check
  passed 5 of 5 runs with 0 errors, the extremes run among them:

  .. code-block:: text

     lane-check: PASS test=gaps,seed=2 decisions 19424 lane-edges 4984576 operand-loads 27648 ... errors 0
     lane-check: PASS test=gaps,seed=3 decisions 12939 lane-edges 3324416 operand-loads 27648 ... errors 0
     lane-check: PASS test=extremes decisions 31224 lane-edges 8010752 operand-loads 221184 ... errors 0
     lane-check: 5 of 5 runs passed, 12 s in all

* E3: the workload run's map period is 5,327 cycles, against 6,200.

The cover of design review R1 ran in the bench check of both levels and in
the eight gate simulations of the extremes run at the top, each printing the
following line, with every record bit-exact::

   NOTE drains: 292 pauses in 45 maps held 256 of 256 drain steps, 2 targets added, 0 requests off their planned cycle

The proof of the top's synthesized netlist (``equiv-top``,
``runs/equiv-top.rst``) ran among the own checks::

   equiv: 3440 compare points (110 outputs and 3075 block pins among them), 0 differences, 7.4 s
   equiv: exit 0 (equivalent)

The own checks printed ``9 passed, 0 failed``: flat timing, flat clock skew,
reset states (5 of 5 control outputs known), scan shift (9 of 9 chains), the
lane check, ``equiv-top`` and the floorplan check (0 rules failed, SLVT 11.4 %
at the top).

4. Bench time
=============

Three bench-only runs (``signoff run signoff/rme_top.toml -j 8 --only
bench``) on dc29263, the bench of ca937a3, with nothing else on the 15-core
machine, gave 60.4 s, 62.2 s and 63.6 s for the eleven runs (figure
``rtl_simulation_s``), median 62.2 s, against 40 s. R10's bench checks gave
65.4 s and 63.2 s. The drain-step cover added about 38,000 cycles to the
extremes run, and the end-of-run waits gave back about 4,000
(``runs/bench-and-mutants.rst``). Most of the simulated cycles (79 %) are
array steps of the checked maps, so the miss stays in ``signoff/pending``
with these figures.

5. Hand-off
===========

The hand-off ran in a copy of R10's build folder, in a second clone of
ca937a3, as soon as the top's sign-off run had ended, beside the own checks,
and took 28 minutes with four jobs. The copy held the same final layouts,
views and sign-off folders. All 18 read-backs passed and the manifest was
written. The port arcs now cover every signal port (``runs/handoff.rst``,
H2).

.. code-block:: text

   handoff: rme_top arcs slow PASS 881 arcs (704 clk, 177 pclk), worst scan_in[4] setup: Liberty 6.0 ps, flat 5.5 ps, difference +0.5 ps against 1.3 ps allowed
   handoff: rme_top arcs fast PASS 881 arcs (704 clk, 177 pclk), worst scan_in[3] setup: Liberty 0.6 ps, flat -0.1 ps, difference +0.8 ps against 1.0 ps allowed
   handoff: 18 read-backs passed, 0 failed
   manifest: build/handoff/MANIFEST.txt, 29 lines

The hand-off that ``make handoff`` would have run in R10's own folder after
``make signoff`` was stopped once the copy's had passed. The read-back faults
of R9 and H2 were not given to R10's views.

6. CI
=====

``.ci/run`` on a clean clone of ca937a3, with an empty HOME, on the 15-core
machine with no other run: 10 passed, 0 failed, 574 s. The three lanes ran
side by side at four threads each. The function step of the top (574 s) is
the longest lane; the tile's took 343 s and the flow steps 363 s together.
CI on 1.0's commit 2071400, with the steps in turn, had taken 1,393 s.

7. Open
=======

* The bench's eleven runs take 62.2 s, against 40 s (section 4,
  ``bench_time``).
* The fault of ``equiv-top`` ends without an answer (exit 2) rather than
  with a difference found, and the proof pairs no registers
  (``runs/equiv-top.rst``). Only the synthesized netlist of the top is
  proved by the equivalence tool, not its routed one.
* The sign-off rtl check of the tile notes that 384 of its 12,624 compare
  points (lane products) rest on random cycles. The tile's placed netlist is
  proved by the equivalence tool in CI.
* The top's supply pins are on M9 alone.
