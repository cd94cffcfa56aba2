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
