=========================================
R2: the tile's clock tree and sign-off
=========================================

Run R2 rebuilt ``rme_tile`` from the RTL of commit c7e49e7 (the tile's RTL is
unchanged since 7a7085f) with the flow of commit 1da7f88 at 8 threads, and ran
the whole sign-off on it: ``signoff run signoff/rme_tile.toml -j 6
--record``. The verdict was SIGNOFF PASS, and ``runs/signoff.csv`` holds its
figures. The run was made again on commit bc2da32, after the testbench and
the top's RTL had changed (R15 to R19 in the design review), with the same
layout, verdict and figures; the tile's final DEF and GDS of commit feb402c
are the same files byte for byte.

Clock tree
==========

R1 failed on clock-pin slew at TT (78.47 ps against 60), because each leaf
net drove up to 64 flops. The leaf clusters now hold at most 32 flops within
20 um, which brought the tree's own estimate of the largest slew at SS from
120 ps to 81 ps. Smaller clusters were tried in the same session: 24 flops
gave 70 ps but 63 ps of skew, and 20 flops 60 ps and 79 ps of skew.

The tree's skew then came from the clock gates. The RTL's gates are ICGx1,
and each drives a subtree of up to 512 flops, so the gated branches were the
latest of the tree. Swapping every gate for ICGx4 before the tree was built
brought the registers' spread at SS from 54 ps to 28.5 ps in the tree's
estimate. The extra leaf wiring left one gcell edge over the slice machines a
track short at a routing adjustment of 0.20, so the tile routes at 0.15.

The following table compares the tile's clock figures of the two runs.

========================  ==============  ==============
Figure                    R1              R2
========================  ==============  ==============
Leaf buffers              184             277
Clock-pin slew at TT      78.47 ps        54.28 ps
Skew, sign-off            38.4 ps         33.5 ps
Latency at SS             182 ps          172 ps
Setup slack at SS         +18.9 ps        +29.1 ps
Hold slack at FF          +15.3 ps        +11.9 ps
========================  ==============  ==============

Gate-level simulation
=====================

R1's gate-level runs stopped at time 0 on RTL assertions of the top, which
surround the tile in the testbench. From a random start a unit's reset copy
can read high before the first reset reaches it. The testbench now holds the
design's assertions off until eight clk edges into the first core reset, the
post-processor's simulation checks became immediate assertions under the same
switch, and the result port is judged only from then on. All 36 gate-level
runs passed.

Sign-off
========

Items of the command's report, as it states them::

    SIGNOFF PASS rme_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.029101 hold_slack_ns=0.011924 power_mw=11.651 clock_slew_ps=54.284
             clock_skew_ns=0.03353 ir_drop_pct=0.8114 utilisation_pct=68.44 lines_percent=100.0
             branches_percent=100.0 mutants_percent=100.0 control_mutants_percent=95.0

The nine bench runs took 47.0 s in this run on a loaded machine, over the 40 s
that the bench rules allow; ``signoff/pending`` keeps that row. The one
control mutant that survives is the reset value of ``hold_q``, which no port
can show: the tile and stage B share one reset copy, so on the first edge
after reset the tile only loads reset values into registers that are already
reset.

Own checks on the tile's final layout, in OpenSTA with its extracted SPEF
(``make clock-skew SKEW_LEVELS=rme_tile``): clock skew 34.9 ps at SS, 27.8 ps
at TT and 24.7 ps at FF. The floorplan and scan check on the final database
(``make check-floorplan CHECK_STAGE=final/final``) passed every rule, with 806
of 23,134 logic cells SLVT (3.5 %), a placed utilization of 68.4 % and an
outline of 89.64 x 60.48 um (1.48:1).
