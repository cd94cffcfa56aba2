================================================
Run B1: the bench's time after the power changes
================================================

The bench rules of the sign-off command keep all runs of the bench under 40 s
together, since the gate-level runs and the mutants repeat them. With the power
changes the twelve runs had taken 112 s on this machine (the pending row before
this run). Run B1 found the cause of the rise, mended what could be mended
without touching the design's function, clocking or power, and measured the
result. Release 1.0.1 is the reference, as it met 40 s.

Method
======

Machine: the project's 15-core machine (47 GB), with nothing else running. Its
speed drifts between sessions: release 1.0.1 took 36.2 s in the last session
and 40 s in this one. So every comparison below was made in the same hour.

* Figures named "bench-only" are the sign-off command's own sum of run times
  (``signoff run signoff/rme_tile.toml --only bench -j 4``, the note "the runs
  took N s in all"), one run each of the commits named, in turn.
* Figures named "extremes" are single runs of the ``+test=extremes`` run (a
  third of the bench's time) built exactly as the sign-off command builds the
  bench (its Verilator command, its cell models and its probe), one run at a
  time.
* Figures named "eleven runs" are the wall time of the eleven runs before
  ``shift``, four at a time, from the same builds, interleaved in two rounds.

The run-to-run spread on this machine is about 10 % (``extremes`` of one build
took 18.8 to 25.7 s within an hour), so differences smaller than that are not
read as effects.

Cause
=====

``extremes``, in one hour:

===========================================================  ==========
RTL                                                          extremes
===========================================================  ==========
c065772~1, before the power changes                          9.95 s
1b4079a, the power changes                                   28.6 s
9f5b0a2 (da38463's RTL), with the shift window               32.8 s
9f5b0a2 with the lanes' upper-half gate removed (diagnosis)  13.0 s
9f5b0a2 with that gate's enable tied to ``accum_enable``     35.0 s
9f5b0a2 with the lane merged into its tile (attempt 1)       18.8 s
===========================================================  ==========

The power changes put a clock gate inside each lane, for the upper half of the
accumulator. From that commit on, the simulator no longer merges the lane into
its tile: the generated model of 1b4079a and 9f5b0a2 has a class of its own for
``rme_lane`` (twelve source files), that of c065772~1 none. A lane that stands
alone has all its registers evaluated in the scheduler's active region, since
its gate's latch is clock logic. A profile of ``extremes`` (perf) on 9f5b0a2's RTL, with the accumulator split
as in attempt 3, put 36 % of the samples in the lanes' active-region
functions (19 % sequential, 17 % combinational). Tying the gate's enable to a
signal outside the lane did not help (35.0 s), so the cost is the gate's place
in the lane, not its data-dependent enable.

The shift window's cost was read on top of attempt 1: with the window taken out
of the tile, slice and lane assertions, the eleven runs took 26.5 and 24.9 s
against 25.7 and 25.7 s with it. That is within the spread, so the window has
no measurable cost now. The 13 % that it showed before rode on the lanes
standing alone; its cause there was not isolated further.

Three attempts
==============

1. The lane merged into its tile in simulation (``/* verilator inline_module
   */`` in ``rtl/rme_lane.v``, commit 40bf4d0). ``extremes`` went from 32.8 s
   to 18.8 s, and the bench-only sum from 153 s to 74 to 86 s (four runs). Adopted.
2. The tile and the slice merged as well, since each also holds clock gates.
   ``extremes`` took 20.4 and 21.4 s against 20.8, 25.0 and 25.7 s for attempt
   1 alone in the same interleaved rounds: no gain beyond the spread. Not
   adopted.
3. The accumulator's two halves kept apart in simulation (``/* verilator
   split_var */`` on ``accum_q``, commit 5391e61). Written under two clocks as
   one variable, it drew the simulator's MULTIDRIVEN warning, which marks a
   variable left unoptimized. The eleven runs took 24.2 and 22.9 s against 25.7
   and 25.7 s, about 8 % less. Adopted.

Both adopted changes are comments to synthesis. ``make synth-tile synth-top``
on each of them gave netlists byte-identical to those of d55d764 (MD5
ae145e6d8b930ed78b54099dfdfa003c for ``rme_tile``,
9fe50612a6381b2a4567182634bca5c3 for ``rme_top``), so the layouts and S1's
sign-off of them stand. The sign-off command's design check passes with them
(14 of 14 items), and ``make lane-check``, which reads ``accum_q`` by
hierarchy in the other simulator, passed 5 of 5 runs with 0 errors.

Result
======

Bench-only, one hour, in turn:

=====================================  ===================
Commit                                 Runs took (in all)
=====================================  ===================
ca937a3, release 1.0.1 (eleven runs)   40 s
9f5b0a2, before B1 (twelve runs)       137 s
5391e61, after B1 (twelve runs)        67, 72 and 69 s
=====================================  ===================

The twelve runs take 69 s (median of three) after B1, half the time before it
and 1.7 times release 1.0.1's in the same hour. That misses 40 s, and
``bench_time`` stays in ``signoff/pending`` with this figure.

The rest of the rise is the power changes' clock gates themselves. Each lane's
upper-half gate is one of 256 gated clocks: the simulator evaluates each one's
latch and enable in the active region and tests each one's trigger on every pass
of it. With the gate removed (a diagnosis only, not a design that could ship),
``extremes`` took 13.0 s against 18.8 s with it, and 9.95 s before the power
changes, so the lane gates are about a third of what is left and the other
gates (the SRAMs', the exemplar word register's) and the bench's own growth
share the rest. Reaching 40 s would need the gates to change, which the design
does not allow without giving up their power saving.

Not run
=======

No whole sign-off run was made on 5391e61, since the synthesized netlists are
unchanged. CI on a clean clone of af8ef51 (the record's first commit, with
5391e61's RTL) passed 11 steps of 11 in 742 s. Its bench, coverage and mutant
checks passed at both levels: the bench notes gave 77 s (tile) and 79 s (top)
for the runs, with CI's other steps running beside them; mutants tile 30 of
30 and 17 of 20 in control logic, top 29 of 30 and 20 of 20, the same
survivors as in S1.
