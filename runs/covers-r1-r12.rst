=====================================================
Covers of R1 and R12: pauses by position, input stops
=====================================================

The design review listed two covers as planned: stalls and pauses placed at
every cycle position of a step and of a drain (R1), and the input stopped
after row 10 of the scale-0 map that follows a drain (R12). The testbench's
``+test=gaps`` runs were said to do both. This record gives what those runs
reached, the two runs added for the rest (commit ebbd8a3), and a broken copy
of the RTL that only the new stimulus catches.

What the old runs reached
=========================

A trial copy of the testbench, built in the simulator with prints on the
sequencer's hold causes (kept out of the repository), ran the nine runs of the
RTL as built. It counted the hold starts by cause and by the step then due,
and the frame step of every map's last DRAIN step. The following table gives
the results.

=====================================  ==================  ==================
Item                                   One gaps run        All nine runs
=====================================  ==================  ==================
Pauses at MAC offsets (frame, slice)   7 to 11 of 24       24 of 24
Exemplar holds at MAC offsets          24 of 24            24 of 24
Pauses at drain steps                  1 or 2 of 256       21 of 256
Pauses in a tile's 32-step window      1 or 2 of 32        14 of 32
Holds for room in the record FIFO      0                   1 (``config``)
Holds for a missing word               at frame step 0     at frame step 0
Frame step of the last DRAIN step      0 in every map      0 in every map
Input stopped until the drain left     not placed          not placed
=====================================  ==================  ==================

The gaps runs therefore did not place pauses at every position, and none of
them stopped the input after row 10. Every map's last DRAIN step fell at frame
step 0, which leaves seven flush steps before the next frame start, and the
256th value needs fewer. A copy of the RTL with the R12 fix undone (the flush
no longer lets a FILL step pass a missing word) passed all nine runs, with
the 256th value 13 cycles after the last DRAIN step as before.

New runs
========

``+test=positions`` streams three targets with the first two records held by
backpressure, so the third target's last drain waits for room. It places 166
pauses, each a write of PAUSE set and one of PAUSE cleared, alone on an idle
bus. The bridge raises its request at the second ``pclk`` edge that samples
PSEL, so the bench times each write to the ``clk`` cycle at that edge. It
reads MAP_PERIOD after every pause, which gives each map's end to the cycle,
and counts every pause's held step back from the end. Pauses come close
together around each expected map end. The counted positions agreed with the
trial copy's prints in all 17 pauses that fell in a drain.

``+test=tail`` sends each search map in three pieces: rows 0 to 10, row 15 up
to a chosen word, and the rest. After the first piece the input stays stopped
until MAP_PERIOD shows the map before as completed, and at scale 0 until its
record has left. After the second piece the input stops for 300 cycles, so
the feed runs out and the array fills until the word arrives. The word sets
the frame step of the map's last DRAIN step: words 0, 1, 3, 5, 7, 9, 19 and 15
gave frame steps 0, 6, 3, 1, 7, 5, 2 and 7. Words 0 to 53 were tried, and none
gave frame step 4.

The runs print the following lines, from the sign-off command's bench check
on commit ebbd8a3.

::

    NOTE positions: 166 pauses, MAC steps at 23 of 24 offsets modulo 24, 16 of 256 drain steps,
    13 of 32 steps of a tile's drain window, 0 maps not scored
    NOTE tail: stream stopped after row 10 of 8 maps, 8 with the map before still in flight,
    longest wait 79 cycles

Both runs end in BENCH PASS with every record bit-exact. In ``+test=tail`` the
map before was still in flight at each of the eight stops, and its last value
reached the post-processor 13 cycles after its last DRAIN step at every frame
step. In ``+test=positions`` the trial copy saw pauses at all 24 MAC
offsets. The bench counts only maps at scales 0 and 1, away from a map's
first steps, since exemplar holds and the drain rule also hold the array in
a third map. Together with the old runs, pauses have now fallen on 34 of the
256 drain steps and 19 of the 32 steps of a tile's window.

Broken copy
===========

A copy of ``rtl/rme_sequencer.v`` in the build folder had the R12 fix undone
(``fill_go`` without the ``flush_active`` term). The following table gives
the runs on that copy.

==============================  ==================================================
Run                             Result
==============================  ==================================================
``+test=tail``                  fails at assertion ``a_drain_tail``, map 1
``+test=tail``, assertion cut   BENCH FAIL map 1 did not complete in 3000 cycles
                                with the stream stopped after row 10 of the next map
The nine runs, ``positions``    BENCH PASS
==============================  ==================================================

Map 1's last DRAIN step fell at frame step 6, so the flush held at the next
frame start with the last values still in the array. The second row is the
port check alone, as the gate-level and mutant runs see it without the RTL's
assertions.

A second copy let the sequencer's state move at drain step 120 while PAUSE
held the array (``if (advance | (pause & draining & drain_count == 8'd120))``).
Every run with pauses passed on it, ``+test=positions`` included, although
that run paused at drain step 120. The change only shifts the frame count by
one step, which the feed and the drain tolerate, so it is no demonstration.

Bench time and sign-off checks
==============================

The machine was shared with another sign-off run throughout (load 9 to 19 on
15 cores), so no idle time was measured. ``signoff run signoff/rme_top.toml
--only bench`` passed all 15 items, and its note gave 85 s for the runs. Run
one after another on the same machine, the eleven runs took 78.4 s, of which
``+test=positions`` 4.8 s and ``+test=tail`` 6.2 s, 14 % of the total. Scaled
from the 28.1 s of run R6, the eleven runs should take about 33 s on an idle
machine, within the 40 s of the bench rules; this is an estimate.

``--only bench,coverage`` passed at both levels, each with its own output
folder. The following table gives the results.

========  ===========  =========  ========================  ======================
Level     Bench items  Run times  Lines                     Branches
========  ===========  =========  ========================  ======================
rme_top   15 of 15     80 s       99.30 % (995 of 1,002)    97.26 % (426 of 438)
rme_tile  14 of 14     87 s       100 % (84 of 84)          100 % (38 of 38)
========  ===========  =========  ========================  ======================

Every drain step
================

The runs above reached 34 of the 256 drain steps, because each pause fell
where the APB timing put it. The extremes run now places pauses at chosen
drain steps (commit 07d4b04). Each search map of its held targets, all but
the first target of the first case, is sent in two pieces, and the second,
from row 15 word 0 on, waits until MAP_PERIOD shows that the map before has
ended. The array then waits for that word, so the map's first DRAIN step
comes a fixed number of cycles after the release: 4,619 cycles, or 4,763 for
a third map followed by an exemplar, as measured on the first map of each
kind. The bench knows the time of every future ``clk`` and ``pclk`` edge,
picks a release cycle within a window of 200 cycles and a ``pclk`` edge for
the first write, and then writes PAUSE set and cleared back to back. A write
takes seven ``pclk`` cycles, so the array runs 39 or 40 steps between two
pauses, and a train of seven fits in one drain. Trains with the spacing of
the first train are preferred, since 40 of them from first steps 0 to 39
tile the drain. The held steps are counted from each map's end as in
``+test=positions``, and the run fails if any of the 256 is missing after the
cases and six added targets.

The bench check of commit 1cd2863 (``signoff run signoff/rme_top.toml
--only bench``) printed the following line, and every record was bit-exact.

::

    NOTE drains: 292 pauses in 45 maps held 256 of 256 drain steps, 2 targets added,
    0 requests off their planned cycle

The following table gives how the run reached the steps.

=====================================  ==============================
Item                                   ``+test=extremes``
=====================================  ==============================
Maps with a train (cases and added)    39 and 6
Pauses placed                          292
Requests off their planned cycle       0
Drain steps reached                    256 of 256
Targets added for the missing steps    2
Run length, before and after           227,884 and 266,366 cycles
=====================================  ==============================

At 2 of the 45 maps the drain started one cycle later than learned, which
shifted that map's train by one step. The cause was not found. The lead is
therefore learned from the first map of each kind only.

``make lane-check`` on commit 1cd2863 passed 5 of 5 runs with 0 errors, the
extremes run among them with 31,224 hold decisions and 11,876 decisions
taken under PAUSE. Its extremes run reached all 256 drain steps as well,
with 293 pauses in 45 maps.

Broken copy
-----------

A copy of ``rtl/rme_sequencer.v`` in the build folder let a drain go on
under PAUSE once it had started (``(~pause | draining)`` in place of
``~pause`` in ``advance`` and ``do_drain``). The eleven runs of commit
1cd2863 were run on it in the simulator of the bench check. The extremes run
failed with the following lines after adding all six targets, and the other
ten passed with every record bit-exact.

::

    NOTE drains: 399 pauses in 57 maps held 10 of 256 drain steps, 6 targets added,
    0 requests off their planned cycle
    BENCH FAIL pauses held 10 of the 256 drain steps

Unchecked
=========

* The gate simulation has not run the extremes run with its trains of
  pauses. It reseeds the bench, so its runs may add another number of
  targets.
* Frame step 4 for the last DRAIN step in ``+test=tail``.
* Backpressure holds the array only where a third map's drain waits for room,
  and input gaps only at frame step 0, so neither can be placed at other
  positions. ``+test=positions`` and ``+test=config`` each hold one third
  drain for room.
* The gate simulation has not run the two new runs. It runs every bench run
  on the synthesized and final netlists with the kit's SRAM model, and passed
  at both levels with the nine runs in run R6. The new runs join it at the
  next whole sign-off run.
* The positions count on two offsets read once from a simulation of the RTL
  (the core's period counter starts two edges after ``rst_n`` rises, and PAUSE
  holds the decision three edges after the bridge's request) and on the
  13-cycle tail. A reseeded gate-level run counts differently but checks the
  same records.
