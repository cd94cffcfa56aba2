=====================================
Bench, coverage and mutants on the RTL
=====================================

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

Each survivor is answered by a better test; SURVIVOR_RESULT
