=================================================
Run S1: the shift mode timed through clock gates
=================================================

Run S1 ran the steps of ``make signoff`` with ``--record`` on commit d55d764,
in the project's build folder: both levels rebuilt by the flow, the sign-off
command's whole run on the tile (five jobs) and on the top (eight jobs) side by
side instead of in turn, and the project's own checks on the same layouts
beside them, each as ``make signoff`` calls it. It follows two faults of the
shift mode, one in the constraints and one in the RTL's assertions.

1. Constraints
==============

The shift mode of both levels held ``scan_en`` at 1 by case analysis. The
sign-off timer (OpenSTA) passes no clock edge through a clock gate whose test
enable is held at 1, so every register and SRAM behind a gate had no clock in
that mode. The hand-off's read-back had already counted 6,024 unconstrained
endpoints in the tile and 10,421 in the top with those constraints
(``runs/handoff.rst``), and the hand-off file alone had been changed. So the
shift figures of the integration notes measured only the ungated registers,
and the scan hop from a gated last flop to ``scan_out`` was timed in no mode.

The shift mode now leaves ``scan_en`` free, as the flow does, so the clock
passes every gate, and the hand-off writes the signed-off shift branch as it
stands. ``make check-modes`` (Winkle-RME own checks, section 8) reads each
level's final netlist in the shift mode with propagated clocks and fails on any
finding of ``check_setup``. On the placed tile with ``scan_en`` held at 1
(``tests/cases/rme_tile_shift_held.sdc``) it failed::

    check-modes: Warning: There are 6099 unconstrained endpoints.
    check-modes: FAIL check_setup: 1 findings over 6099 pins, first: Warning: There are 6099 unconstrained endpoints.

The router's own timer passed the clock through the held gates and found
nothing on the same input, so the check runs in OpenSTA.

With the shift mode timed in full, the first whole run of the top failed its
crossings check::

    FAIL  crossings    8 of 9 items passed, 1476 s
          fail unlisted/shift: 3 crossings with no [[crossing]] entry: preset_n (asynchronous) to
          u_apb_bridge.u_sync_preset.meta (pclk), preset_n (asynchronous) to u_regfile.u_sync_preset.meta
          (clk), rst_n (asynchronous) to u_rst_sync.meta (clk).

The reset entry of ``signoff/rme_top.toml`` was limited to the ``func`` mode.
The synchronizers are the same in both modes, so the entry now covers both,
and the check passed 9 of 9 items. That run was stopped, and S1 was started
after the change below.

The shift mode's newly timed paths needed no repair, as the following table
shows (sign-off command, setup at SS and hold at FF).

=====================  =====================  ==========================
Figure                 Before                 S1
=====================  =====================  ==========================
Tile, shift setup      not in the records     +8,822.8 ps
Tile, shift hold       not in the records     +11.9 ps
Top, shift setup       +4,666.7 ps (R5)       +3,969.5 ps
Top, shift hold        +13.6 ps (R5)          +11.2 ps
Tile, timed endpoints  16,930 (R10)           21,259
Top, timed endpoints   34,624 (R10)          43,133
=====================  =====================  ==========================

The worst shift hold equals the worst functional hold at both levels, so no
scan hop is the worst path. The layouts of S1 are those of run P2c: the flow's
constraints did not change, and a clean rebuild gave byte-identical final DEFs.

2. Assertions in scan shift
===========================

A new testbench run, ``+test=shift``, stops the feature stream 2,000 to
10,000 cycles after the first beat, shifts for 200 to 600 cycles at 10 ns with
random ``scan_in``, then applies both resets and checks two targets bit-exact
against the model, with no claim on the ports from the first shift edge until
the resets have acted. On the RTL before the change it failed in every seed
tried (six in the simulator, three in Verilator). In seed 1 ``a_hit_data``
first fired at the third shift edge::

    rme_top: exemplar word register differs from the bank

The test enable opens the word register's gate and the SRAM's, so the word
register loads read data on every edge while the tag stays valid. With the
check off only while ``scan_en`` is 1, it fired from the first edge after the
shift until the reset, because the hit flag is registered. ``a_high_half``
fired once in every lane for the same cause. Every assertion of the design is
now off from the first edge with ``scan_en`` at 1 until the unit's reset has
acted, through ``rme_shift_window``. Seeds 1 to 20 then passed in the
simulator, and seeds 1 to 3 on the final netlists of both levels, where
``scan_out`` toggled 528 to 857 times in a run. Synthesis gives byte-identical
netlists before and after.

3. Flow
=======

Each flow stage reads the constraints and the macros' views again, but only
synthesis and the floorplan listed them as inputs, so a change of either whose
floorplan came out the same redid no later stage. Every stage now lists them.
A clean rebuild of both levels with that rule, at eight threads, gave final
DEFs, netlists and SPEF byte-identical to the build that S1 read.

4. Results
==========

The sign-off command's verdicts and the project's own checks are given in the
following table.

===================  ====================================================
Check                S1
===================  ====================================================
``rme_tile``         SIGNOFF PASS, 27 passed
``rme_top``          SIGNOFF PASS, 29 passed
Flat timing          SS +15.7 ps setup, +19.0 ps hold; FF +219.8 ps setup,
                     +8.7 ps hold
Clock skew, flat     83.6 ps SS, 71.5 ps TT, 67.4 ps FF; tile 49.6 ps SS
Shift constraints    both levels, no finding
Reset states         5 of 5 control outputs known after reset
Scan shift           2 of 2 tile chains, 9 of 9 top chains
Lane check           5 of 5 runs, 0 errors
Top's proof          equivalent, 3,470 compare points
Floorplan rules      0 rules failed, SLVT 8.1 % at the top
===================  ====================================================

The tile's figures are those of P2c, since the layout is the same: power
11.012 mW, IR drop 0.96 %, die 5,407 um2, setup +28.7 ps at SS and hold
+11.9 ps at FF. The top's setup is +25.7 ps at SS and its
hold +11.2 ps at FF in both modes, its power 146.79 mW (goal 160 mW, of which
130.99 mW are the tiles' and the SRAMs'), IR drop 1.26 %, die 175,412.7 um2
(limit 177,500) and 22,762 synthesized cells. Mutants: 29 of 30 at the top
(control 100 %), 30 of 30 at the tile (control 85 %).

5. Hand-off
===========

``make -j 4 handoff THREADS=4`` then built the views from S1's layouts and
sign-off folders on commit 23e047e (the same layouts; only documents and
records changed after d55d764). All 18 read-backs passed. The shift files
read back clean, with the clock through every gate::

    handoff: rme_tile sdc PASS 1 clocks, 1 reference pins, check_setup clean but 0 false-path ends, setup 8822.9 ps, hold 32.5 ps at slow
    handoff: rme_top sdc PASS 2 clocks, 2 reference pins, check_setup clean but 0 false-path ends, setup 3970.2 ps, hold 27.6 ps at slow
    handoff: rme_top arcs slow PASS 881 arcs (704 clk, 177 pclk), worst preset_n setup: Liberty -4.3 ps, flat -4.1 ps, difference -0.2 ps against 1.2 ps allowed

6. Not met or not run
=====================

* The bench's twelve runs took 128.6 s (tile run) and 131.6 s (top run)
  inside the whole runs. In three bench-only runs on an idle machine after S1
  they took 109, 112 and 113 s, against 40 s (``bench_time`` stays listed).
  One bench-only run each on the same machine gave 36.2 s for release 1.0.1
  (ca937a3), 37.6 s for the commit before the power changes' RTL and 87.0 s
  for 1b4079a, so most of the rise came with the power changes. Its cause
  inside them was not isolated.
* Mutants: the tile's survivors are ``drain_q`` of lane (1, 15) stuck at 0,
  the reset value of ``hold_q``, and the term ``sum[16] ^ accum_q[16]`` of
  lane (1, 14)'s upper-half enable stuck at 1, which opens the gate more often
  and changes no result (Winkle-RME design review, R26) (control mutants 85 %,
  bar 70 %). The top's
  survivor sets ``tag_valid`` on a write instead of clearing it. A hit after
  that needs a read of the written address before any miss, and the exemplar
  ring never writes the rows in use, so no port shows it. ``a_hit_tag`` fails
  on it in the RTL, but the mutant check counted it as a survivor.
* Flat hold at FF is +8.7 ps, inside a tile; the tile alone has +11.9 ps.
* No release run was made on this commit.
