==========================================
Run P2: the power changes on routed layouts
==========================================

Run P2 built the power changes of section 3 of run P1 and measured them on
routed layouts with the sign-off command. It has three parts, on the
following commits.

* P2a, commit c065772 and before: the tile's power check alone (``signoff
  run --only power``) after the upper-half gate, and again after the feed
  registers' change, on the tile routed by the flow.
* P2b, commit 9466c81: ``make signoff SIGNOFF_OPTIONS=--record`` at ten jobs,
  both levels and all checks, in the project's build folder. In it the tile's
  upper-half enable came from a 16-bit carry of its own in each lane.
* P2c, commit 2acf03f: the upper-half enable from bit 16 of the sum, the
  tile's routing adjustment and the top's clock settings that followed from
  P2b. Both levels were rebuilt and routed, and the tile's placement, power
  and goals checks, the flat clock skew and flat timing, the lane check and
  the top's bench were run. No whole sign-off run was made on this commit.

1. Tile
=======

The tile's power after each change is given in the following table. Each
figure is the sign-off power check's, at the workload run of the locked
testbench with the ``[power]`` table of release 1.0.1.

=========================================================  ========  =======
Layout                                                     Power     Run
=========================================================  ========  =======
Release 1.0.1                                              11.711    R10
Upper-half gate, carry of its own                          11.122    P2a
and feed registers that load only with valid (top RTL)     11.059    P2a, P2b
Upper-half enable from bit 16 of the sum                   11.012    P2c
=========================================================  ========  =======

The feed registers are in the top, but the tile's activity comes from the
top's testbench, so its chunk inputs hold through empty frame steps too, and
its input register's loads fell from 50 % to 41 % of its edges. The split by
kind is given in the following table (mW, ``make power-breakdown``).

=============  ======  ======  ======
Kind           R10     P2b     P2c
=============  ======  ======  ======
Clock          1.767   1.637   1.572
Sequential     5.038   4.652   4.639
Combinational  4.905   4.770   4.801
All            11.711  11.059  11.012
=============  ======  ======  ======

The accumulators fell from 2.955 to 2.327 mW. Their 1,024 flops are now
clocked on 44.5 % of cycles, against 85 %, since the upper halves take an
edge on about 4 % of cycles, and the 32 new gates draw 0.027 mW.

P2b's tile passed 26 checks and failed only its outline goal: the second
adder in each lane added 2 % of cells (21,466 against 20,740 synthesized) and
the core is sized from them, so the die came to 5,522.6 um2 against the goal
of 5,500. Its figures: setup +38.0 ps, hold +15.5 ps, IR drop 0.80 %, clock
slew 52.6 ps, mutants 100 % and 90 % (survivors: ``hold_q``'s reset constant,
as in R10, and ``drain_q`` of lane (1, 15) stuck at 0, whose accumulator
never reaches an output after its drain step), coverage 100 % and 100 %.
P2c's enable takes bit 16 of the adder already there: 3,488.9 um2 of cells
and 5,407 um2 of die, with both goals met. Its global route first left one
gcell edge over the slice machines one track short, the spot that once
stopped the adjustment of 0.20, and at 0.10 it routed with 0 violations,
+25.2 ps of setup and +11.7 ps of hold in the router's own timing.

2. Top
======

The top's power in P2b is given in the following table. The top's own part
is its power table; each tile counts with its own run's figure, and the
limits add 4 mW for each SRAM.

====================================  ======  ======
Part (mW)                             R10     P2b
====================================  ======  ======
Nine SRAMs, Liberty power             28.66   6.90
Top's logic and clock tree            20.03   18.60
Eight tiles                           93.68   88.47
SRAMs at 4 mW each (limits)           36.00   36.00
All                                   178.38  149.97
====================================  ======  ======

With P2c's tile (11.012 mW) the top comes to 149.6 mW. The top's own logic is
given by kind in the following table (mW).

=============  ======  ======
Kind           R10     P2b
=============  ======  ======
Clock          2.854   2.707
Sequential     4.255   4.035
Combinational  12.923  11.856
Macro          28.662  6.904
=============  ======  ======

Each search SRAM fell from 3.19 to about 1.37 mW and the exemplar SRAM to
0.52 mW. The word register and its select cost 0.05 mW more in the exemplar
reader. The spine's feed registers, now clocked on 74 % of cycles instead of
90 %, and the logic behind them fell from 5.60 to 5.34 mW.

The SRAMs' 21.76 mW rests on the SRAM view's clock-pin energy, which the view
charges on every edge whatever ``ce_in`` holds. That part is an estimate of
the view, not of the macro. Without it the top's figure is 171.7 mW (P2b),
3.7 % below release 1.0.1, from the tiles and the top's own logic.

The top of P2b passed every check that had ended when its run was stopped,
after 2 h 27 min, so that this record could land: lock, size, design,
structure, equivalence, bench, coverage, rtl, crossings, gate simulation,
mutants (all sampled ones caught), placement, grid, DRC, power, LVS, macros,
IR drop, electrical, parasitics, slack (36 of 36 items) and corners. Its
routing, clocks, SDC, constrained, exceptions, goals and record checks and the
own checks after it did not end, so P2b's top has no verdict, and its figures
were not recorded.

3. Clock tree and flat checks
=============================

The SRAM gates put each SRAM clock pin behind a gate of its own, and the
exemplar reader's word register adds a gated branch of 256 flops. In the
first build of the top, feeder 4's word register, whose flops the placer had
spread over 79 um, ended 40 ps behind every other register. The clock stage
lifted every early leaf toward it, and the flat skew at SS came to 118.3 ps.
The clock stage now clocks such a gate from one tree level up, which gave
94.7 ps at SS in P2b. With P2c's tile, whose registers sit 20 ps deeper
behind its pin (207.6 ps mean at SS against the 187 ps the top assumed), the
tiles came out up to 40 ps apart and the skew to 108.8 ps. The top's tile
latency was set to the new tile's mean, and its skew aim from 90 to 80 ps,
since the routed top's own registers had spread over 94 ps.

The flat checks are given in the following table.

======================  ====================  ====================  ========
Check                   P2b                   P2c                   Limit
======================  ====================  ====================  ========
Flat skew, SS/TT/FF     94.7, 74.1, 63.0 ps   83.6, 71.5, 67.4 ps   100 ps
All paths, SS setup     +16.1 ps              +15.7 ps              > 0
All paths, hold         +34.8 SS, +12.0 FF    +19.0 SS              > 0
Broadcast, SS setup     +160.3 ps             +136.0 ps             > 0
Stall, SS setup         +232.7 ps             +283.0 ps             > 0
Tile skew, SS           43.5 ps               49.6 ps
======================  ====================  ====================  ========

The flat setup slack fell from +23.2 ps (R10) to about +16 ps. The router's
own timing of P2c's top reads +9.3 ps of setup and +14.0 ps of hold, against
+43.9 and +13.6 at sign-off in R10.

4. Function
===========

On the RTL of each commit the top's bench passed all eleven runs bit-exact
with the model, with a map period of 5,327 cycles, and the lane check passed
5 of 5 runs with 0 errors. The new assertions were seen to fail on faulty
copies of the exemplar reader: ``a_hit_tag`` 7,195 times over the lane
check's five runs when writes do not clear the valid bit, and ``a_hit_data``
1,729 times when the word register loads on hits instead of misses.

5. Open and weak
================

* No whole sign-off run was made on P2c's commit, so its figures are those
  of the checks named above. ``runs/signoff.csv`` still holds R10's figures,
  and the record check of the next whole run needs ``--record`` first.
* The four changes of the top were measured together, not one at a time as
  planned. The SRAM part is split out above from the power table.
* The lane check sees the exemplar port after the word register, so it
  cannot see a stale word; ``a_hit_data`` covers that in the RTL. Its rule
  that no tile clock gate is enabled in reset does not list the 32
  upper-half gates, whose enable is ANDed with the row's accumulator enable.
* Mutants of the power logic change no result and can survive; P2b's top
  caught all of its sampled mutants.
* CI passed on clean clones of 9466c81 (10 passed, 0 failed, 1,749 s beside
  P2b's sign-off run, over its 20-minute aim on the loaded machine) and of
  97dc6b6 (10 passed, 0 failed, 1,058 s).
