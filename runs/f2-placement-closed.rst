==========================================
F2: both levels placed within the target
==========================================

Run F2 took the RTL of commit 7a7085f (the post-processor in more stages, the
tile's row clock gates, the reset copies and the drain rule) through the flow
of commit 8283751, from synthesis to detailed placement, and the tile on to
its clock tree and views. It ran in a clean build folder with 8 threads.
Timing is at SS with scan flops, clock gates, 5 % OCV and 27 ps / 8 ps
uncertainty on placement-estimated wires; hold is repaired only at the clock
tree, so the hold figures before it are for reference.

Changes from run F1
===================

* Synthesis aims at 0.83 of the period at both levels, about 150 ps for scan
  flops (13 ps measured), the placement wires (about 50 ps lost between the
  synthesis estimate and placement in F1) and the clock tree (15 to 27 ps at
  the tile).
* The loader moved from the west strips into the gap between the search SRAM
  pairs. The first top run of F2 with the old position missed by -122 ps on
  ``u_loader.data_sel`` to ``u_sbank3.u_ram/wd_in[77]`` (2 gates and 28
  buffers, 966 um of wire) and by -70.8 ps on ``u_loader.row[1]`` to
  ``u_feeder1.ram_addr[2]``.
* The sequencer moved 12 um east of the bank block, which took a 450 ps wire
  off ``u_sequencer.pp_pos`` and about 1,000 buffers; the register file sits
  beside the post-processor.
* Macros are placed on the routing tracks; the earlier placement left 5,659
  macro pins without router access.
* The tile's row clock gates are placed in their row's band.

Results
=======

The figures are read from each stage's summary report.

========  ================  =========  ========  ===========  ===========  =========  ======
Level     Stage             WNS (ps)   TNS (ps)  Hold (ps)    Utilization  Instances  SLVT
========  ================  =========  ========  ===========  ===========  =========  ======
rme_tile  global placement  +55.3      0         -9.5         65.3 %       22,036
rme_tile  placement         +69.1      0         -9.7         65.7 %       22,094     5.3 %
rme_tile  clock tree        +11.1      0         +6.1         66.9 %       22,686
rme_top   global placement  -313.9     -20,353   -6.7         6.1 %        57,532
rme_top   placement         +38.7      0         -6.7         6.4 %        58,835     12.7 %
========  ================  =========  ========  ===========  ===========  =========  ======

The worst paths that remain, all met:

* tile: ``g_row[1].u_slice.active_q[32]`` to
  ``g_row[1].g_column[4].u_lane.product_q[14]``, +69.1 ps, 19 cells; the
  accumulators follow at +70.7 to +74.0 ps;
* top: ``u_postproc.u_window.scaled_second_6[0]`` to ``result_7[33]``,
  +38.7 ps, 23 cells; then ``scaled_high_6[7]`` to ``result_7[27]``, +41.1 ps,
  and ``u_peak.slope[33]`` to ``column_offset[2]``, +50.9 ps.

The routability estimate's most congested spot is at 109 % in the tile and
121 % in the top, where 3 % of the area is over 100 %.

Cells
=====

The placed top holds 2,009 cells of loader, 1,545 of sequencer, 264 of
exemplar reader, 4,076 of feeders, 936 of spine, 8,226 of post-processor,
1,241 of register file and 243 of APB bridge, 3,135 other cells (rotation and
top glue logic), 18,649 repair buffers and 18,471 taps and end caps. The
repair buffers are more than twice F1's 8,262: the feature inputs now cross
about 150 um to the loader, and placement repair also spends spare slack on
sizing and buffering. They were not broken down by net in this run. The top
is therefore about 40,300 cells besides taps, against the plan's 16,000.

Checks
======

``make check-floorplan`` passed every rule at both levels (utilization,
keep-out, pin sides, macro orientation, routing layers, scan chains).

Not run
=======

The top's clock tree, routing, the equivalence proof of the placed top (the
placement repair rebuilt 116 logic cones) and every sign-off check after
placement.
