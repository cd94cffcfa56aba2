=====================================
R9: release 1.0 on commit 0d41558
=====================================

Run R9 is the release run. Commit 0d41558 was cloned into a folder beside
the project's own, so that the lock check compares the limits, with a build
folder that was a link to a new, empty folder. The run was::

    make signoff SIGNOFF_JOBS=10 THREADS=8 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

The RTL, constraints and flow of 0d41558 are those of R8 (d8cd81f). The
commits between them changed records, documents and the hand-off's fault
script only.

1. Rebuild
==========

Both levels were rebuilt from the RTL to their merged GDS in 7 minutes, the
tile's three views included. The final DEFs came out byte-identical to those
of R7 and R8 (SHA-256 8f60553e... for the tile, fd2f63c3... for the top).
The tile's sign-off run took 15 minutes and the top's 2 h 24 min at ten jobs,
and the own checks 44 minutes after them. A bench-only run of 3 minutes stood
beside the top's run (section 4).

2. Sign-off
===========

Both levels passed at the release bars, as the following lines of
``build/signoff-logs`` show.

.. code-block:: text

   SIGNOFF PASS rme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures are given in the following table. Every figure lies within
2 % of ``runs/signoff.csv``, which the record check compared, so the file was
not written again.

========================  ===============  ===============
Figure                    rme_tile         rme_top
========================  ===============  ===============
Die area (um2)            5,421.43         174,896.96
Setup slack at SS         +29.1 ps         +43.9 ps
Hold slack at FF          +11.9 ps         +13.6 ps
Clock-pin slew at TT      54.3 ps          48.4 ps
Static IR drop            0.81 %           1.23 %
Power                     11.65 mW         177.82 mW
Timed endpoints           16,930           34,624
Lines, branches covered   100 %, 100 %     99.3 %, 97.3 %
Mutants caught            30 of 30, 19 of  30 of 30, 20 of
                          20 (control)     20 (control)
Bench map period          5,327 cycles     5,327 cycles
========================  ===============  ===============

The tile's one surviving mutant is the reset value of ``hold_q`` (item 93),
which no port can show. The lane check's reset rule catches it
(``runs/lane-check.rst``).

3. Exit criteria
================

E1 to E3 were shown in this one rebuild, as follows.

* E1: SIGNOFF PASS at both levels (section 2). Flat timing across both
  levels passed at SS and FF. The broadcast paths (624 ends) have +124.5 ps
  of setup at SS and +93.0 ps of hold at FF, the stall paths (8 ends)
  +318.4 ps and +112.1 ps. Over all ends the worst are +23.2 ps of setup at SS
  and +12.6 ps of hold at FF.
* E2: the three gaps runs of the bench (random input gaps, backpressure and
  pauses) gave records bit-exact with the model at both levels, on the RTL and
  in gate simulation of both netlists. The lane check passed the same three
  runs and the workload run with 0 errors, as the following lines show.

  .. code-block:: text

     lane-check: PASS test=workload decisions 5319 lane-edges 1372928 operand-loads 41472 ... errors 0
     lane-check: PASS test=gaps,seed=1 decisions 15073 lane-edges 3869952 operand-loads 27648 ... errors 0
     lane-check: PASS test=gaps,seed=2 decisions 19683 lane-edges 5050880 operand-loads 27648 ... errors 0
     lane-check: PASS test=gaps,seed=3 decisions 13203 lane-edges 3392000 operand-loads 27648 ... errors 0

* E3: the workload run's map period is 5,327 cycles over six consecutive
  maps, against the goal of 6,200 cycles for 32 lanes.

The own checks printed ``8 passed, 0 failed``: flat timing, flat clock skew
(top 70.6, 50.5 and 45.4 ps at SS, TT and FF; tile 34.9, 27.8 and 24.7 ps,
against 100 ps), reset states, scan shift, the lane check and the floorplan
check (51 rules).

4. Bench time
=============

The bench rules ask that the bench's runs take under 40 s together. A
bench-only run (``signoff run signoff/rme_top.toml --only bench``) on
0d41558, with one single-threaded timing job of R9 beside it and the other
cores idle, gave 80.5 s for the eleven runs (figure ``rtl_simulation_s``).
In R9 itself the runs took 67 s (tile) and 65 s (top). The runs ``extremes``
(21.6 s), ``errors`` (15.3 s) and ``resets`` (9.0 s) took most of it. The
nine runs that R6 timed at 28.1 s in an earlier session took 76 s in R7's top
run, with no change to the bench or the RTL between them, so the figure
depends on the machine that runs it. No run of this session came under
40 s. The miss is listed as ``bench_time`` in ``signoff/pending``.

5. Hand-off
===========

``make handoff THREADS=8`` ran as one target on R9's layouts and sign-off
folders in 53 minutes, most of it in the four standalone SDCs and the flat
arcs at two corners. All 18 read-backs passed, and the manifest was written.

.. code-block:: text

   handoff: rme_top gds PASS cell rme_top, 494.856 x 353.430 um, 446 signal pins (east M4 66, north M5 112, west M4 268), supplies VDD ['M9'], VSS ['M9'], blocks fakeram7_256x256 9, rme_tile 8
   handoff: rme_top lef PASS macro rme_top, 494.856 x 353.430 um, 446 signal pins (...), supplies VDD {'M9': 82}, VSS {'M9': 82}, keep-out left open on M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1
   handoff: rme_top liberty PASS 446 ports; slow 330 inputs with setup and hold, 110 outputs with clock-to-output; ...
   handoff: rme_top netlist PASS rme_top.v: 44264 instances, 8 macros, 0 physical-only, 446 ports
   handoff: rme_top netlist PASS rme_top_sim.v: 44264 instances, 8 macros, 0 physical-only, 446 ports
   handoff: rme_top spef PASS 47825 nets; slow 34 unannotated drivers, 0 of them loaded; ...
   handoff: rme_top sdc PASS 2 clocks, 2 reference pins, check_setup clean but 9 false-path ends, setup 43.9 ps, hold 32.3 ps at slow
   handoff: rme_top sdc PASS 2 clocks, 2 reference pins, check_setup clean but 0 false-path ends, setup 3160.7 ps, hold 32.3 ps at slow
   handoff: rme_top arcs slow PASS 668 arcs, worst m_res_tdata[63] late: Liberty 611.2 ps, flat 642.1 ps, difference -30.9 ps against 31.6 ps allowed
   handoff: rme_top arcs fast PASS 668 arcs, worst m_res_tdata[63] late: Liberty 362.3 ps, flat 380.4 ps, difference -18.1 ps against 19.2 ps allowed
   handoff: 18 read-backs passed, 0 failed
   manifest: build/handoff/MANIFEST.txt, 29 lines

The tile's eight read-backs gave the counts of the first hand-off
(``runs/handoff.rst``), and its shift SDC now reads back clean. The standalone
func SDCs give the sign-off setup slack at SS (+29.1 ps and +43.9 ps). The
top's netlist counts 8 macros, the tiles, whose Liberty marks them so; the
kit's SRAM view does not. The manifest names commit 0d41558 and the two
sign-off runs (``rme_tile: SIGNOFF PASS, 2026-12-23 00:10 UTC`` and
``rme_top: SIGNOFF PASS, 2026-12-23 02:34 UTC``), and gives the SHA-256 of
these files of each level:

* ``LEVEL.gds``, ``LEVEL.lef``,
* ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``,
* ``LEVEL.v``, ``LEVEL_sim.v``,
* ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``,
* ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``.

The three SPEF files of a level are byte-identical, because the kit has one
set of RC rules for every corner (the sign-off corners check notes the same).

After the run, the netlist read-back was changed to stop at a link warning
(commit ad66759). Its fault, a tap cell added to the simulation netlist, had
failed on a script error. Run by hand on R9's views, it now fails at both
levels on its own message::

   handoff: rme_top netlist FAIL linking .../faults/rme_top_sim.v gave 1 warnings, first: Warning 198: ... module TAPCELL_ASAP7_75t_L not found. ...

The faults of the first hand-off were also given to the top's views, one
kind a run, each in a folder of its own beside R9's views. Each failed on the
broken view alone, as the following table shows.

=======  ===============================  ==================================================================
Kind     Broken copy                      Read-back line
=======  ===============================  ==================================================================
gds      top cell renamed                 ``gds FAIL top cells ['rme_top_broken'], rme_top expected``
lef      first pin removed                ``lef FAIL pin apb_penable missing``
liberty  first setup group removed        ``liberty FAIL slow: apb_psel has setup or hold alone; ...``
spef     first net's parasitics removed   ``spef FAIL slow: 1 loaded drivers without parasitics, first
                                          {apb_paddr[0]}; ...``
sdc      output delays removed            ``sdc FAIL check_setup: 101 findings`` (func), ``110 findings``
                                          (shift)
netlist  a tap cell added to the copy     ``netlist FAIL linking ... module TAPCELL_ASAP7_75t_L not found``
=======  ===============================  ==================================================================

6. CI
=====

``.ci/run`` on a clean clone of 2071400 (this record without its last
pending row), with an empty HOME and four threads, on a machine with no other
run: 10 passed, 0 failed, 1,393 s. The function steps took 391 s (tile) and
596 s (top). That is over the 20 minutes that CI aims at.

7. Open
=======

* The bench's eleven runs take 65 s to 81 s on this machine, against 40 s
  (section 4).
* R1 of the design review is run only in part: pauses fall on 34 of the 256
  drain steps (``runs/covers-r1-r12.rst``).
* At the release commit the netlist read-back's fault fails on a script
  error after the link warning. Commit ad66759, after the release, makes it
  fail on its own message (section 5).
* CI takes 23 minutes, over its 20-minute aim (section 6).
* The top's supply pins are on M9 alone. ``write_timing_model`` leaves out
  exceptions with ``-through`` or ``-to``, and the arc comparison leaves out
  the pclk, scan and reset ports.
