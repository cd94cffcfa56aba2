==========================================
F1: first placement of both levels
==========================================

Run F1 took the RTL of commit 621f757 through the flow of commit 07b52d4:
synthesis, floorplan, scan swap, timing-driven global placement, chain
stitching, detailed placement and the clock tree, at 8 threads. Timing is at
the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5 % OCV and
27 ps / 8 ps uncertainty, on placement-estimated wires, with ideal clocks
before the tree.

Results
=======

The figures below are read from each stage's summary report.

========  ==============  =========  ==========  ==========  ============  =========
Level     Stage           WNS (ps)   TNS (ps)    Hold (ps)   Utilization   Instances
========  ==============  =========  ==========  ==========  ============  =========
rme_tile  placement       +35.6      0           -9.3 ideal  66.1 %        21,421
rme_tile  clock tree      +21.0      0           +6.9        67.8 %        22,196
rme_top   placement       -60.5      -1,848      -6.8 ideal  5.0 %         46,468
rme_top   clock tree      -203.8     -5,302      +5.4        5.3 %         48,956
========  ==============  =========  ==========  ==========  ============  =========

The top's utilization counts standard cells over the core outside the tiles and
SRAMs. Of its 46,468 instances, 18,370 are taps and end caps (rows are cut
around the keep-out and every macro) and 8,262 are repair buffers.

Failing paths
=============

The top's worst setup paths after placement, in order:

#. ``u_postproc.u_window.penalty_copy[12]`` to ``high_product_4[33]``: -60.5 ps,
   20 cells, 62 endpoints in the window unit. A 16-bit operand select and a
   whole partial product in one stage. An earlier build of the same run showed
   -150 ps from ``u_peak.phase_1`` to ``low_product_4`` (24 cells) and -141 ps on
   the 16x16 window product.
#. ``u_rst_sync.stable`` to ``u_tile7/rst_n``: -52.3 ps, 21 cells, 20 of them
   repeaters. One synchronized reset register drives the whole die.
#. ``u_rst_sync.stable`` to ``m_res_tvalid``: -45.1 ps, 15 cells, 13 repeaters,
   through the reset gate at the port.
#. ``u_postproc.u_peak.slope[33]`` to ``column_offset[1]``: -39.3 ps, 29 cells.
#. ``m_res_tready`` to the register file's record counters, -49 ps, and loader
   write data to ``u_sbank1``, -27 ps.

The excerpt of the first path::

     41   24.8   61.3   54.0  219.6 v u_postproc._09762_/Y (OR2x4_ASAP7_75t_SL)
      3    2.8  112.8   74.4  490.5 ^ u_postproc._09842_/CON (FAx1_ASAP7_75t_R)
      1    0.6   21.0   33.3  880.3 ^ u_postproc._10346_/Y (XNOR2x1_ASAP7_75t_R)
                              -42.2  819.8   library setup time
                                     -60.5   slack (VIOLATED)

Diagnosis and fixes
===================

Every failing path but the last two is a whole operation in one cycle or a
die-wide net from one register, which placement cannot repair without more
stages. The fixes went into the RTL:

* the window products and the fit were split over more stages (commit c8f4705);
  the fastest LVT build of the post-processor went from 732 ps to 519 ps
  register to register, and the record now leaves 12 cycles after the 256th
  value instead of 9;
* ``rec_fire`` and ``rec_error`` leave the post-processor from registers;
* the core reset is distributed through registered copies per region, and
  ``m_res_tvalid`` comes straight from the record FIFO (run F2).

The synthesizer spent the spare time of every path on area, so adders came out
as ripple chains that repair could not speed up. Run F2 keeps a margin at
synthesis.

The clock tree of the top spread the clk latency from 402 ps to 726 ps between
the tiles' clock pins, the SRAMs and the top's own flops. The top's tree is
outside the scope of the trial netlist and was left for the first full pass.

Not run
=======

Routing, the final stage, extraction and every sign-off check after placement.
