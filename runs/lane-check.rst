=====================================================
Lane check: freeze, operand latency and three mutants
=====================================================

Exit criterion E2 asks for every lane to be frozen within the stated stall
latency in a simulation with input gaps, backpressure and pauses. The bench
compares records at the ports only, so no run watched the lanes. The lane
check (commit f07e83e) binds ``tb/rme_lane_check.sv`` into ``rme_top`` and
repeats the workload run and the three gaps runs of the bench. Its rules are
given in Winkle-RME own checks, section 5, and the rule for held edges in the
operand latency in Winkle-RME specification, section 5.1.

Earlier mutant draws had left three survivors without a better test: the
PAUSE term of the advance decision, bit 14 of lane (0, 1)'s addend, and the
reset value of ``hold_q``. The lane check gives each a test of its own, and a
new refine target (commit 34b277b) gives the addend a test at the ports.

Lane check
==========

``make lane-check`` on commit 34b277b passed all four runs in 12 s:

.. code-block:: text

   lane-check: PASS test=workload decisions 5319 lane-edges 1372928 operand-loads 41472 ... errors 0
   lane-check: PASS test=gaps,seed=1 decisions 15073 lane-edges 3869952 operand-loads 27648 ... errors 0
   lane-check: 4 of 4 runs passed, 12 s in all

The counts of each run are given in the following table. Decisions are the
hold decisions taken out of reset, and lane-edges the lanes checked on held
edges, reset included. The extreme products are accumulator updates that
added +16384.

===================  =========  ==========  =============  ==========  =======  ===========  ======
Run                  Decisions  Lane-edges  Operand loads  Accumulate  Extreme  Under PAUSE  Errors
===================  =========  ==========  =============  ==========  =======  ===========  ======
test=workload        5,319      1,372,928   41,472         10,616,832  128      0            0
test=gaps,seed=1     15,073     3,869,952   27,648         7,077,888   71       4,126        0
test=gaps,seed=2     19,683     5,050,880   27,648         7,077,888   75       4,440        0
test=gaps,seed=3     13,203     3,392,000   27,648         7,077,888   79       3,758        0
===================  =========  ==========  =============  ==========  =======  ===========  ======

Every operand load is one MAC step (4,608 a map, nine maps in the workload
and six in each gaps run), and every load reached all 256 lanes.

Faults
======

Each ``LANE_BREAK`` mode builds a broken copy of the RTL under
``build/lane_check/MODE``. The results are given in the following table, as
the errors of each run and whether the bench itself still passed.

=============  =============================================  ====================================  ============
Mode           Fault                                          Errors (workload, gaps 1, 2, 3)       Bench
=============  =============================================  ====================================  ============
``hold``       ``hold_q`` one more edge late                  147,456 / 79,901 / 79,616 / 79,615    passed
``operand``    one more register before the lane operand      3,529,728 / 3,530,496 / 3,526,656 /   failed
                                                              3,526,656
``pause``      PAUSE term of ``advance`` stuck at 1           0 / 3,586 / 3,274 / 3,057             passed
``addend14``   addend bit 14 into the adder stuck at 0,       54,615 / 109,177 / 109,459 / 109,677  workload
               lane (0, 1)                                                                          failed
``holdreset``  ``hold_q`` reset to 0                          320 / 320 / 344 / 344                 passed
=============  =============================================  ====================================  ============

The first errors of the ``hold`` and ``operand`` copies in the workload run
read as follows. The extra operand register starts unknown, and every later
load is one step late.

.. code-block:: text

   ERROR: tb/rme_lane_check.sv:120: lane-check: tile 0 lane (0, 0) changed on a held edge (11787.695 ns)
   ERROR: tb/rme_lane_check.sv:120: lane-check: tile 0 lane (0, 0) operand xx, its read gave 1b (2008.695 ns)

A stall latency of five edges is not seen at the ports, since the tile holds
all its stages together, so only the lane check fails on ``hold``. The
workload has no pauses, so ``pause`` fails in the gaps runs only.

Mutants
=======

The sign-off command's mutant check ran on commit 80bb99c
(``--only mutants``, ``--out build/mut-top`` and ``build/mut-tile``). The top
caught 30 of 30 and 20 of 20, the tile 30 of 30 and 19 of 20. The three
mutants stand in these draws as follows:

#. Top mutant 24, ``rtl/rme_sequencer.v:260``: '~pause' stuck at 1 in the
   logic of ``u_sequencer.advance``. It was caught by test=extremes: "6
   loader writes deferred by feeder reads while PAUSE held the array".
#. Tile mutant 3, ``rtl/rme_lane.v:58``: ``addend[14]`` of lane (0, 1) stuck
   at 0 at pin B of the adder. It was caught by test=workload, whose scale-1
   peak at (2, 2) takes its column offset from lane (2, 1): "record
   0185080901554f2f, expected 0185080801554f2f (... col 9/8 ...)".
#. Tile mutant 93, ``rtl/rme_tile.v:51``: the reset value of ``hold_q``
   inverted. It survived.

The stuck bit changes every addend with bit 14 set, which is every negative
product and +16384, but only on the adder's path, since the first step of a
map loads its product directly. It survived earlier draws because lane (0, 1)
reaches a record only as a peak or as a neighbour of one. The new refine
target puts the scale-1 peak on one product (-128) x (-128) in lane (0, 1) of
tile 0, added at the map's second step. test=extremes on the ``addend14``
copy failed on it, and passed on the RTL with 11 refine targets:

.. code-block:: text

   BENCH FAIL entry 13: record 00cc3c3c00003f80, expected 00cd000400004000 (score 16256/16384, row 60/0, col 60/4, scale 0/1)

The better test of each mutant is given in the following table, with its
result on the broken copy.

==============  ================================================  ===============================
Mutant          Test                                              Result on the copy
==============  ================================================  ===============================
PAUSE term      lane check: a decision taken under PAUSE holds    fails in the three gaps runs
Addend bit 14   lane check: every accumulator update; refine      fails in all four runs; the
                target 10 at the ports                            extremes run fails on target 10
``hold_q``      lane check: no tile clock gate enabled in reset   fails in all four runs
reset
==============  ================================================  ===============================

No port test can show the ``hold_q`` mutant. During reset every step-control
register of the tile is reset, so the lane, slice and result gates stay
closed whatever ``hold_q`` holds. Only the input registers ``op_q`` and
``feed_data_q``, which have no reset, take clocks, and their contents never
reach a lane or the chunk buffer, because the first step after reset loads
them together with the ``ctl_mac`` and ``feed_valid`` bits that qualify them.
The mutant costs power in reset and changes no output. A second tile draw on
commit 34b277b (``--out build/mut-tile2``) gave the same 30 of 30 and 19 of
20, with mutant 93 again the survivor.

Bench time
==========

``signoff run signoff/rme_top.toml --only bench`` on commit 34b277b passed
all 13 items. The nine runs took 71 s together, on a machine with a load of
about 11 on 15 cores, so the figure says little against the 40 s bar. The
new target adds 7.4 % to the simulated time of test=extremes (189 to 203 us)
and about 1 s to the 28.1 s of run R6 on an idle machine, by that share.

Not checked
===========

- The lane check reads the lanes and the tiles' clock gates only. The array
  registers of the top and the spine are covered by the design's own
  assertions (Winkle-RME specification, section 5.7), not by this check.
- The extreme products come from random data, 71 to 128 a run, and do not
  reach every lane. The refine target covers lane (0, 1) of tile 0 alone.
- The check was run in the simulator in four states only, not in Verilator.
- Twice a simulation from a hand-written file list, with a copy of the RTL
  in the build folder, stopped at elaboration with "no module ... named
  rme_top", once beside another run and once alone, and passed when
  repeated. The lane check's own runs did not show it, and a run that stops
  so fails the check with no summary line.
