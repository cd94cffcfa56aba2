==========================================
R1: the tile routed and signed off once
==========================================

Run R1 took ``rme_tile`` from its clock tree (RTL of commit 7a7085f, bench of
commit 70287da, flow of commit b3c0c78) through global routing, detailed routing on M2 to M6, fill
and the final stage to a DEF and a merged GDS, at 8 threads, and then ran the
whole sign-off once: ``signoff run signoff/rme_tile.toml -j 8`` (16 min 53 s).

Layout
======

Global routing left no overflow at a layer adjustment of 0.20. Detailed
routing had 2,555 violations after its first pass and none after the fifth,
and none again after fill. The stages took 59 s (clock tree), 22 s (routing,
of which 4.3 s detailed) and 6 s (final), and the GDS merge 6 s.

The first whole run missed hold at every corner by up to 9.4 ps on input-port
paths: the sign-off command takes each corner's port reference register alone,
where the flow took one across both corners. Hold is now repaired to 20 ps,
and inputs to 8 ps more during repair only, which added about 1,470 hold
buffers. Eight inputs had no buffer at the port; the routing stage now buffers
inputs first.

Sign-off
========

The verdict was SIGNOFF FAIL. The figures below are the command's, from its
report of the second whole run.

=====================  ==================================================
Figure                 Value
=====================  ==================================================
Setup slack, func      +18.9 ps at SS, +286.6 ps at TT, +369.1 ps at FF
Hold slack, func       +33.6 ps at SS, +23.7 ps at TT, +15.3 ps at FF
Clock latency, skew    182 ps, 38.4 ps (the tile's own registers)
Clock-pin slew at TT   78.47 ps (limit 60)
Router violations      0
DRC, LVS               no failing item
Power (test=workload)  11.47 mW at TT, of which 0.011 mW leakage
Static IR drop         0.854 % on VDD, 0.848 % on VSS (limit 1 %)
Utilization            68.6 %
=====================  ==================================================

Every check passed but these:

* clocks: ``slew/func/TT`` and ``slew/shift/TT``, 78.47 ps against 60 at
  ``g_row[1].g_column[6].u_lane.accum_q[25]``, 747 of 4,197 clock pins over.
  Leaf nets drive up to 64 flops (two lanes' accumulators); the leaf buffer's
  own slew is 36 ps and the rest is wire. A trial with sink clusters of 24
  brought the routed slew at TT to 45.4 ps and the tree's estimated skew from
  43 ps to 63 ps; it has not been through sign-off.
* gatesim: all 18 runs (nine on the synthesized and nine on the final netlist)
  stop at time 0 on the RTL assertion ``a_feed_order`` in the top's sequencer,
  from three random starts and from all ones. The layout is not the cause:
  the top's RTL assertions are armed before reset has acted.
* record: ``runs/signoff.csv`` has no row yet.

Items of the command's report (report.json), as it states them::

    clocks  slew/func/TT   fail  78.47 ps (at most 60), g_row[1].g_column[6].u_lane.accum_q[25]$_DFF_P_/CLK; 747 of 4197 pins over
    slack   setup/func/SS  pass  0.0189 ns (at least 0)
    ir      drop/VDD       pass  0.85357 % (at most 1), 5.97 mV
    routing rules          pass  0 violations
    routing opens          pass  0 of 24925 signal nets open

Not run
=======

The top's clock tree, routing and sign-off; the tile's views from the routed
database.
