======================================
Bench, coverage and mutants on the RTL
======================================

These runs are the sign-off command's function checks on the RTL of commit
a398f0c and the testbench of the same commit, each with ``--only`` and an
output folder of its own. The machine was running placement jobs at the same
time (load 4 to 7 on 15 cores), so the times are longer than on a quiet
machine.

Bench
=====

``signoff run signoff/rme_top.toml --only lock,design,bench`` passed all 13
items: the nine runs, each of which ends in ``BENCH PASS``, and the checks of
the design description. The tile's configuration, which tests
``dut.u_tile0`` to ``dut.u_tile7`` where they stand, passed the same way.

The run times below are Verilator's wall times from that run.

===================  =========
Run                  Time (s)
===================  =========
test=workload        4.7
test=gaps, seed 1    4.1
test=gaps, seed 2    4.5
test=gaps, seed 3    3.8
test=errors          6.0
test=resets          3.4
test=config          4.5
test=extremes        17.6
test=regs            0.5
===================  =========

The runs took 46.6 s together against the 40 s that the bench rules allow,
with the machine loaded; the command printed a note and did not fail the
check. The same nine runs took 24.5 s on a quieter machine (Verilator, commit
a398f0c's RTL). The workload run printed ``FIGURE map_period 5327``: the
longest of the periods after the first map, against the goal of 6,200 cycles.
Its periods were 5,183 and 5,327 cycles (a map with the next target's 144
exemplar beats takes the longer one), and each record interval equalled the
sum of its target's three periods.

Coverage
========

``--only coverage`` passed with 99.3 % of lines and 96.7 % of branches; six
points in constant functions or code that constants switch off were not
counted. Coverage joins CI at RTL freeze.

Mutants
=======

``--only mutants`` passed both bars in 319 s: 90 % of the mutants drawn over
all modules and 85 % of those in control logic were caught. Six survived:

#. ``rtl/rme_tile.v:118``: ``u_tile0.drain_t1`` stuck at 0;
#. ``rtl/rme_sequencer.v:260``: ``~pause`` stuck at 1 in the advance decision;
#. ``rtl/rme_loader.v:470``: a phantom row's slot-pointer wrap stuck at 0;
#. ``rtl/rme_loader.v:447``: ``pos_map[2]`` stuck at 0 where an exemplar slot
   frees;
#. ``rtl/rme_slice.v:81``: a chunk entry's write select stuck at 1 in
   ``u_tile3``;
#. ``rtl/rme_loader.v:357``: ``next_pos[1]`` stuck at 1 where an exemplar
   opens a target.

Each survivor was answered by a better test in the bench (commit of
"Bench: tests for the surviving mutants"): a target whose responses are all 0,
so that any wrong lane moves the peak (5); a train of pauses that holds the
last drains of the resets and errors runs (1); an errors run reordered so that
phantom maps wrap a search ring, follow six search maps and follow an
exemplar (3, 4, 6); and checks in the gaps and config runs that no record
leaves and the map count does not move while PAUSE holds the array (2). A
second mutant run (349 s) caught 29 of 30 over all modules and 20 of 20 in
control logic. Mutant 2 still survives: it takes PAUSE off the advance
decision only, while the MAC and DRAIN steps keep their own PAUSE term, so
under PAUSE it issues only empty FILL steps. Steps already in flight then
finish up to 13 cycles into a pause instead of 7, which the bench cannot tell
apart through a PAUSE write whose own arrival in the core varies by more than
that. The new pause checks did fail on a variant that ignores PAUSE entirely.

With the new tests the nine runs took 41 s to 44 s in three bench checks on a
loaded machine, about 3 % more simulated time than before.

CI run
======

``bash .ci/run`` on a clean clone of commit a1822f5, with CI set and an empty
HOME, passed all ten steps in 926 s on a machine loaded by other jobs (load
about 12 on 15 cores). The following table gives each step's time.

===============  ========
Step             Time (s)
===============  ========
function-tile    248
function-top     312
flow-tile        19
flow-faults      60
equiv-tile       22
early-tile       121
early-top        79
floorplan-tile   0
floorplan-top    44
scan-shift       21
===============  ========

The function steps include the mutant check at each level. The bench's nine
runs took 47 s and 43 s there, over the 40 s that the bench rules allow, and
the command noted it. The tile's mutant draw passed both bars with two
survivors, which still need a better test: bit 14 of the addend in lane
(0, 1) stuck at 0 (``rtl/rme_lane.v:58``), and the reset value of ``hold_q``
inverted (``rtl/rme_tile.v:51``).

Bench time after the drain cover
================================

The bench rules allow 40 s for all runs together, and the sign-off command's
bench check reports the sum of the run times as ``rtl_simulation_s``. Two
checks with ``--only bench`` and their own output folders give the figures
below: one on commit 7d6127e (``build/bench-before``), and one on commit
1cd2863 (``build/bench-after``), which has the drain cover of R1 and the
shorter waits. The machine was shared with other work (load 2 to 5 on 15
cores), so single runs vary by about 5 %.

=====================  ===============  ===============  ========  ========
Run                    Cycles, before   Cycles, after    Before    After
=====================  ===============  ===============  ========  ========
test=workload          49,363           49,105           4.2 s     4.2 s
test=gaps, seed 1      45,848           45,584           3.4 s     3.2 s
test=gaps, seed 2      47,706           47,447           3.2 s     3.4 s
test=gaps, seed 3      40,480           40,216           3.0 s     3.1 s
test=errors            115,522          115,263          9.7 s     9.9 s
test=resets            91,816           91,557           6.5 s     6.5 s
test=config            52,299           51,338           4.3 s     4.3 s
test=extremes          227,884          266,366          18.4 s    21.0 s
test=regs              8,272            8,272            0.3 s     0.4 s
test=positions         57,215           56,956           4.4 s     4.4 s
test=tail              52,181           51,917           4.3 s     4.3 s
All runs               788,586          824,021          61.5 s    64.6 s
=====================  ===============  ===============  ========  ========

A copy of the testbench with a counter on the sequencer's ``advance`` and
``busy`` signals (kept out of the repository, since the bench may not reach
inside ``dut``) split each run's cycles on commit 1cd2863 as the following
table shows. A held cycle is one in which the core is busy and the array does
not advance: a pause, an input gap, an exemplar write or a wait for a word
or for room in the record FIFO.

=====================  ========  ========  ========  ========
Run                    Cycles    Advance   Held      Idle
=====================  ========  ========  ========  ========
test=workload          49,105    43,985    4,062     1,058
test=gaps, seed 1      45,584    29,321    14,550    1,713
test=gaps, seed 2      47,447    29,321    16,410    1,716
test=gaps, seed 3      40,216    29,321    9,184     1,711
test=errors            115,263   102,521   11,617    1,125
test=resets            91,557    48,442    15,394    27,721
test=config            51,338    43,961    6,370     1,007
test=extremes          266,366   234,603   27,324    4,439
test=regs              8,272     0         17        8,255
test=positions         56,956    43,985    11,733    1,238
test=tail              51,917    44,057    6,855     1,005
All runs               824,021   649,517   123,516   50,988
=====================  ========  ========  ========  ========

Most of the time goes to array steps (79 % of the cycles), 4,608 MAC steps
and 256 drain steps for each map, which no wait can shorten. A cycle of the
workload run took about 75 us of simulation, and one of the regs run, in
which the core is idle, about 30 us. The idle cycles that no check needed
were the fixed 300 cycles at the end of every run and case, now a wait for
STATUS.BUSY to clear, and 700 of the 1,000 cycles that the config run waited
past the expected end of the third map whose drain waits for room in the
record FIFO. Together they saved about 4,000 cycles. Most of the other held
and idle cycles are stimulus: the input gaps, backpressure and pauses of the
gaps runs, the register restores after each core reset of the resets run,
and the trains of pauses. The extremes run grew by 38,482 cycles for its
trains of pauses, of which about 32,000 are the two targets that it added
for drain steps still missing after its cases.

The bench therefore still takes about 65 s, over the 40 s of the bench
rules, and ``bench_time`` stays in ``signoff/pending``. Reaching 40 s would
take fewer maps, that is fewer targets in some run.

Coverage and mutants were run with ``--only lock,design,bench,coverage,mutants``
on commit 1cd2863, one level after the other. The following table compares
them with release run R9.

========  ====================  ====================  ================  ================
Level     Lines, R9 and now     Branches, R9 and now  Mutants           Control mutants
========  ====================  ====================  ================  ================
rme_tile  100 %, 100 %          100 %, 100 %          30 and 30 of 30   19 and 19 of 20
rme_top   99.3 %, 99.30 %       97.3 %, 97.26 %       30 and 30 of 30   20 and 20 of 20
========  ====================  ====================  ================  ================

The tile's survivor is the reset value of ``hold_q`` inverted
(``rtl/rme_tile.v:51``), as in R9. The top's figures are 995 of 1,002 lines
and 426 of 438 branches. The bench checks in these two runs reported 67.1 s
and 64.0 s for the runs.
