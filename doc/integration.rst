============================
Winkle-RME integration notes
============================

1. Block
========

``rme_top`` is the cross-correlation score-map engine of the tracking SoC, handed to chip integration as a
hard block. It contains eight correlation tiles (``rme_tile``, hardened separately and placed as blocks),
nine ``fakeram7_256x256`` SRAMs and the other units of the engine (Winkle-RME specification, section 1). It is
built in ASAP7 for a core clock ``clk`` of 889 ps at SS (0.63 V, 100 C) and an APB clock ``pclk`` of 5 ns. The
behaviour at the ports is specified in Winkle-RME interface.

Both levels passed the whole sign-off run in run S1 on commit d55d764, the tile with 27 checks and the top
with 29. The project's checks on the final layouts (flat timing and clock skew across both levels, the
constraints of the ``shift`` mode, the four-state reset simulation, the scan shift through all chains, and
the floorplan, scan and SLVT rules) passed in the same run.

The main figures of the block are given in the following table. The timing, power and IR drop of the top
rest on the SRAM's typical-only view and a modelled SRAM power, and the IR drop also on an assumed bump feed,
so they are estimates (section 9).

=====================  =========================================================  ========
Figure                 Value                                                      Run
=====================  =========================================================  ========
Die                    495.558 x 353.97 um, 175,413 um2                           S1
Core                   1.08 um inside the die, 173,582 um2                        S1
Setup slack            +25.7 ps at SS, estimate                                   S1
Hold slack             +11.2 ps at FF, estimate                                   S1
Flat timing            +15.7 ps setup at SS, +8.7 ps hold at FF, estimate         S1
Core skew, flat        83.6 ps at SS, 71.5 ps at TT, 67.4 ps at FF                S1
Clock-pin slew         top 43.7 ps, tile 53.2 ps at TT, 60 ps allowed             S1
Power                  146.8 mW at TT, estimate                                   S1
Static IR drop         VDD 1.26 %, VSS 1.16 %, 2 % allowed, estimate              S1
Synthesized cells      22,762 in the top, 20,549 in the tile                      S1
=====================  =========================================================  ========

2. Outline and keep-out
=======================

2.1 Outline
-----------

The block is a rectangle with its origin at the lower left corner. The floorplan script derives the width
from the tile size and the keep-out (Winkle-RME specification, section 8.2) and snaps it to the placement
site, and the height follows from the 1.4:1 aspect. The outline of run S1 is given in the following table.

=====================  ======================================================================
Item                   Value
=====================  ======================================================================
Die                    x 0 to 495.558 um, y 0 to 353.97 um
Core                   x 1.08 to 494.478 um, y 1.08 to 352.89 um
Keep-out               x 145.186 to 185.186 um, y 0 to 40 um
Tiles                  89.80 x 60.21 um, the north row at y 288.76 to 348.97 um (R0) and the
                       south row at y 5 to 65.21 um (MX)
SRAMs                  33.25 x 84 um each, in the bank block at the centre of the spine
Signal layers          M2 to M7
Supply pins            M9 straps of VDD and VSS
=====================  ======================================================================

2.2 Keep-out
------------

The keep-out is a 40 x 40 um square on the south edge for the SoC's thermal and process monitor, centred at
a third of the die width (x = 165.186 um). It lies inside the block's rectangle. The block places no cells
and no rows in it and draws no wires on M1 to M7 in it. Only the block's M8 and M9 supply mesh crosses it
(section 4.1). ``u_tile4`` and ``u_tile5`` stand 11.99 um west and 12.05 um east of it.

The monitor can therefore use M1 to M7 inside the square. Its wires must leave through the south edge of the
block on M7 or below, because the mesh covers the whole die on M8 and M9. The floorplan and scan check holds
the routed top to these rules (``keep_out_blockages``, ``keep_out_cells`` and ``keep_out_wires``), and it
passed with no rule failed in run S1. The LEF abstract of release run R9 leaves the square open on M1 to M7
and obstructed on M8 and M9, as its read-back in KLayout found.

3. Pins
=======

The signal pins lie on the west, east and north edges, on M4 at the west and east edges and on M5 at the
north edge. The south edge, which holds the keep-out, has none. The feature and result streams enter and
leave along the spine between the two tile rows, and the APB, interrupt, clock, reset and test pins lie in
the gap between ``u_tile0`` and ``u_tile1``, next to the APB bridge. The groups are given in the following
table, with the span of the edge that each may use. The exact places are in the LEF abstract.

=====  =====  ======================  =============================================================  =====
Edge   Layer  Span                    Ports                                                          Pins
=====  =====  ======================  =============================================================  =====
West   M4     y 65.21 to 288.76 um    feature stream, ``s_feat_tvalid``, ``s_feat_tdata[255:0]``,    268
                                      ``s_feat_tuser[8:0]``, ``s_feat_tlast`` in and
                                      ``s_feat_tready`` out
East   M4     y 65.21 to 288.76 um    result stream, ``m_res_tvalid`` and ``m_res_tdata[63:0]``      66
                                      out and ``m_res_tready`` in
North  M5     x 133.19 to 197.19 um   APB (``apb_*``, 54 in and 34 out), ``irq``, ``clk``,           112
                                      ``pclk``, ``rst_n``, ``preset_n``, ``scan_en``,
                                      ``scan_in[8:0]`` and ``scan_out[8:0]``
=====  =====  ======================  =============================================================  =====

The floorplan and scan check (rule ``pin_sides``) holds the signal pins to their edges and to M7 or below, and
the supply pins to M9. It passed in run S1.

4. Supplies
===========

4.1 Grid
--------

The block has one supply, VDD, and one ground, VSS. Its grid is given in the following table. The straps
of the two nets alternate on each layer, so the pitch of the table is that of one net.

=====  ==========  ========  ========  =====================================================
Layer  Direction   Width     Pitch     Purpose
=====  ==========  ========  ========  =====================================================
M1     horizontal  0.018 um  row       cell rails
M2     horizontal  0.018 um  row       cell rails
M5     vertical    0.12 um   5.4 um    straps, which meet the SRAMs' M4 supply bars
M6     horizontal  0.288 um  10.8 um   straps
M7     vertical    0.544 um  5.4 um    straps, which meet the tiles' M6 supply pins
M8     horizontal  2 um      6 um      mesh over the whole die, the keep-out included
M9     vertical    2 um      6 um      mesh and supply pins
=====  ==========  ========  ========  =====================================================

A VDD and a VSS strap of the mesh stand 1 um apart, so the nets alternate every 3 um on M8 and M9. On M9
the VDD straps are centred at x = 6k + 0.08 um and the VSS straps 3 um east of them, as the feed points of
section 4.2 show. Run R4 chose the pitches by the drop that each gave.

4.2 Feed and IR drop
--------------------

The requirements limit the static IR drop to 3 % a rail for the block and give no bump pitch. Since the
drops of the two levels add, the 3 % is divided between them (Winkle-RME specification, section 8.3). The
tile is held to 1 % in its own sign-off run, fed over its M6 supply pins, and the top to 2 %. The sign-off
run of the top feeds each net at points on its M9 straps, which ``scripts/bump_sources.py`` writes into the
power sources of the top's sign-off configuration from the final DEF. The feed that these points model is
the following:

- a bump site every 80 um for each net in both directions, VDD at x, y = 40 + 80i, 40 + 80j um and VSS half
  a pitch off at 80 + 80i, 80 + 80j um, which gives 24 sites of each net on the die,
- a 16 um pad at each site,
- feed points 2 um apart along each M9 strap of the net under the pad, nine points on each of two or three
  straps, 576 points for each net.

At that feed run S1 measured a static drop of 1.26 % on VDD (8.83 mV, at x, y = 317.7, 82.4 um) and 1.16 % on
VSS (8.12 mV, at ``u_tile5``), against the top's 2 %. The drop is computed at the typical corner (0.70 V)
with the power of section 9. With the tile's 0.64 % on VDD and 0.96 % on VSS the two levels add to 1.90 % on
VDD and 2.12 % on VSS at most. These figures are estimates.

The top's 2 % share holds only for a feed at least as good as the one analysed. The SoC must therefore feed
each net through bumps at a pitch of 80 um or less in both directions, with the VSS bumps between the VDD
bumps, and pads of 16 um or more placed over the block's M9 straps, so that each pad meets two or more
straps of its net along 16 um. An equivalent feed, such as an upper grid that meets the M9 straps of each net
at least as often and as evenly, serves as well. A coarser feed (a larger pitch, smaller pads or contacts at
single points) was not analysed. Its drop would come from the sign-off run's IR check on feed points of that
feed, which the script writes from its pitch and pad options. The analysis starts at the M9 feed points, so
the drop in the bumps, the package and any redistribution layer is not in these figures.

Earlier layouts show how much the drop depends on the grid and on how the feed is spread. All rows of the
following table used bump sites 80 um apart.

==============================================================  ============================  ===
Grid and feed                                                   Drop                          Run
==============================================================  ============================  ===
M8 and M9 straps of 1.6 um every 40 um, one point a bump        11.06 % on VDD                R3
The same grid under 16 um pads, a trial of the IR solver        7.68 %, net not recorded      R3
M8 and M9 straps of 2 um every 8 um, M5 and M6 every 10.8 um,   2.94 % on VDD, 2.97 % on VSS  R3
M7 every 21.6 um, 16 um pads
Grid of section 4.1, 16 um pads                                 1.36 % on VDD, 1.31 % on VSS  R4
Grid of section 4.1, 16 um pads, the layout of run S1           1.26 % on VDD, 1.16 % on VSS  S1
==============================================================  ============================  ===

Only the static drop was analysed. Dynamic drop and current density in the grid were not checked.

5. Clocks and resets
====================

5.1 Clocks
----------

The two clocks are asynchronous to each other, and both enter on the north edge. They are given in the
following table. Timing is closed with 27 ps of setup and 8 ps of hold uncertainty and 5 % OCV.

=========  ==========  ==========  ===================================================================
Clock      ``func``    ``shift``   Loads
=========  ==========  ==========  ===================================================================
``clk``    889 ps      10 ns       the top's registers, the nine SRAMs and the clock pins of the eight
                                   tiles, where the tile's tree continues
``pclk``   5 ns        10 ns       the APB bridge and the ``irq`` register
=========  ==========  ==========  ===================================================================

The ``clk`` tree is balanced for skew alone, with leaves of at most 24 registers within 20 um and the clock
gates swapped for four times the drive of the RTL's. Delay cells on each tile clock pin (3 or 4 a tile, 29
in all, run S1) bring the pin's arrival plus the tile's mean register latency (207.6 ps at SS) to the mean
arrival of the top's registers (Winkle-RME specification, section 9.1). The arrivals of ``clk`` from the
port, driven by a BUFx4, were measured flat across both levels with the flow's extraction in run S1. They
are given in the following table.

======  ==================  ===========  ===========  =========
Corner  Top registers (ps)  SRAMs (ps)   Tiles (ps)   Skew (ps)
======  ==================  ===========  ===========  =========
SS      655.3-738.9         664.1-700.9  655.4-737.4  83.6
TT      483.0-551.1         489.6-519.7  479.7-548.1  71.5
FF      382.7-444.7         388.9-417.8  377.3-439.4  67.4
======  ==================  ===========  ===========  =========

The port budgets of section 7 count from the mean arrival of the port's clock at the block's registers, not
from the clock pin. The SoC must balance its tree to the block's ``clk`` pin so that the SoC's registers at
the feature and result streams see the edge at about that mean, and likewise for ``pclk``. The sign-off run's
clocks check holds the registers on port paths near the mean at every corner, and it passed in run S1. The
mean itself is not in the run records, and neither is any arrival of ``pclk``. A timing session on the
hand-off netlist, SPEF and constraints of each corner gives both, as the mean of the arrivals at the register
clock pins of each domain.

The handshake between the domains and the core's reset status (Winkle-RME interface, sections 5.3, 6.2
and 6.3) need the ``pclk`` period Tp to lie between one third of the ``clk`` period Tc and 11 Tc, both
bounds excluded, and the phase between the clocks is free. The two bounds are derived as follows:

- The bridge raises its first request after an APB reset three ``pclk`` periods after its synchronizer
  first samples ``preset_n`` high, and the core samples ``preset_n`` high within one ``clk`` period of its
  rise. The core arms only if it samples ``preset_n`` high at an edge before the one at which it first
  samples the request, or the first access never ends, so 3 Tp > Tc.
- With R as in Winkle-RME interface, section 6.2, the reset status falls at edge R + 23, and the core arms
  only on a request that it samples low at edge R + 22 or later. An access whose PSEL is first sampled
  high at the first rising edge of ``pclk`` after ``rst_n`` rises raises its request one edge later,
  within two ``pclk`` periods of the rise, and the bridge refuses it. That request must therefore reach
  the core by edge R + 22, so that it is never performed, which gives 2 Tp < 22 Tc. The status, set for
  at least 23 ``clk`` cycles, is then always seen by the bridge.

The setup and clock-to-output times of the flip-flops narrow both bounds slightly. Timing is closed at the
periods of the table, so neither clock may run faster. With ``clk`` at 889 ps the ``pclk`` period can
therefore range from 5 ns to below 9.78 ns, and with ``pclk`` at 5 ns the ``clk`` period from 889 ps to
below 15 ns. The testbench and the reset simulation ran ``clk`` at 889 ps and ``pclk`` at 5 ns only.

5.2 Resets
----------

The block has two resets, both active low. Each can be asserted and released asynchronously to its clock,
since it goes only through a two-flop ``rme_sync`` and is then used synchronously. The constraints bound each
reset port to one core period (889 ps) to its synchronizers and drop its hold check. The resets are given in
the following table.

==============  ========  ===============================================  ==========================
Reset           Domain    Synchronizers                                    Least low time
==============  ========  ===============================================  ==========================
``rst_n``       ``clk``   one, feeding the reset copies of the units       3 rising edges of ``clk``
``preset_n``    ``pclk``  one in the bridge (``pclk``) and one in the      2 rising edges of ``pclk``
                          register file (``clk``)
==============  ========  ===============================================  ==========================

Both clocks must run while a reset is low. No order between the two resets is required. With both asserted
together the block starts as after power-up, and each domain leaves reset on its clock (Winkle-RME interface,
section 6.4). With R the ``clk`` edge at which the synchronizer first samples ``rst_n`` high, the first
feature beat can be transferred at edge R + 3. The core's reset status falls at edge R + 23, and until the
bridge has seen it fall an APB access ends with PSLVERR = 1 and no effect. Boot software should therefore
repeat an access that ends in PSLVERR after a reset. Each reset alone is specified in Winkle-RME interface,
sections 6.2 and 6.3. The four-state reset simulation (run S1) released both resets together after 40 ``clk``
cycles and found the five control outputs at 0 or 1 in the 600 cycles from the one in which the resets
rose.

6. Modes and scan
=================

The constraints hold two modes, given in the following table. The hand-off has one constraints file for each.

=========  ===========  ==========  ==========  ======================================================
Mode       ``scan_en``  ``clk``     ``pclk``    Use
=========  ===========  ==========  ==========  ======================================================
``func``   0            889 ps      5 ns        normal operation
``shift``  1            10 ns       10 ns       scan shift, the flops load their scan inputs and the
                                                clock gates are open
=========  ===========  ==========  ==========  ======================================================

The ``shift`` constraints leave ``scan_en`` free rather than hold it at 1, because a timer passes no clock
edge through a clock gate whose test enable is held constant at 1. Free, the clock reaches every register
and SRAM behind a gate, so each scan hop, each SRAM pin and each path to ``scan_out`` is timed.

``scan_en`` drives the scan select of the scan flops and the test enable of the clock gates through a
buffer tree, and it must be 0 in normal operation. No capture or at-speed test mode is constrained
separately. A capture cycle has ``scan_en`` at 0 and uses the functional paths, which the ``func`` mode times.

All registers are scan flops, and the block has nine chains, given in the following table. Each tile holds
two chains, which the RTL joins, and the flow stitches the top's flops by placement.

========  ========  =====================================================================================
Chain     Clock     Path
========  ========  =====================================================================================
0 to 7    ``clk``   ``scan_in[k]``, both chains of ``u_tile<k>``, then a segment of the top's ``clk``
                    flops beside that tile, to ``scan_out[k]``
8         ``pclk``  ``scan_in[8]``, the ``pclk`` flops of the APB bridge and the ``irq`` register, to
                    ``scan_out[8]``
========  ========  =====================================================================================

ASAP7's scan flops have only an inverted output, so the chains invert (Winkle-RME specification, section
9.4). No chain ends on the first stage of a synchronizer. The lengths and inversions of the chains are not
in the run records. The scan shift simulation on the final netlists (``make scan-shift
SCAN_STAGE=final/final``) prints both for each chain, and it shifted 9 of 9 chains of the top and 2 of 2 of
the tile in run S1. In the ``func`` mode ``scan_out`` follows the last flop of each chain and must not be
read.

7. Port budgets
===============

The inputs are constrained as driven by a BUFx4_ASAP7_75t_L, and the outputs drive a load of 10 fF, which
stands for about 50 um of wire and one input of the neighbouring block. The SoC must drive each input at
least as strongly and load each output no more, buffering within about 50 um of the pin. A weaker driver or
a larger load was not analysed. The budgets count from the mean arrival of the port's clock (section 5.1).
An input delay of 356 ps, for example, leaves the SoC 356 ps from that edge to the pin, and an output delay
of 356 ps leaves it 356 ps from the pin to the setup of its register. The budgets have a minimum of 0, so
inputs must hold until the edge at the mean arrival. The budgets of the ``func`` mode are given in the
following table.

================================  ========  ==========  ==========  ======================================
Ports                             Clock     Input max   Output max  Inside the block
================================  ========  ==========  ==========  ======================================
``s_feat_*`` (feature stream)     ``clk``   356 ps      356 ps      889 - 356 - 27 = 506 ps
``m_res_*`` (result stream)       ``clk``   445 ps      445 ps      889 - 445 - 27 = 417 ps
``apb_*``, ``irq``                ``pclk``  2,250 ps    2,250 ps    5,000 - 2,250 - 27 = 2,723 ps
``scan_en``, ``scan_in[7:0]``,    ``clk``   355.6 ps    355.6 ps    ``scan_en`` held at 0, the scan
``scan_out[7:0]``                                                   ports not timed
``scan_in[8]``, ``scan_out[8]``   ``pclk``  2,000 ps    2,000 ps    not timed
``rst_n``, ``preset_n``           none      0 ps                    at most 889 ps to the synchronizers
================================  ========  ==========  ==========  ======================================

In the ``shift`` mode the scan ports have 4 ns in and out, four tenths of the 10 ns period, and the other
ports keep their ``func`` budgets. In run S1 the ``shift`` mode met setup by +3,969.5 ps at SS and hold by
+11.2 ps at FF at the top, and by +8,822.8 ps and +11.9 ps in the tile.

8. Clock-domain crossings
=========================

No signal port crosses between the clocks, since each is timed on one clock (section 7), and the resets are
synchronized inside. The only crossing inside the block is the APB bridge (``pclk``) with the register file
(``clk``). The bridge holds address, write data, strobe and direction in ``pclk`` registers and passes a
request through ``rme_sync`` into the core. The core performs the access, holds read data and error in its
registers and returns an acknowledge through ``rme_sync``. Request and acknowledge follow a four-phase
handshake (Winkle-RME interface, section 5.3). The number of wait states depends on the phase of the two
clocks and is not fixed, so the SoC's APB interconnect must accept any number of them.

The crossings are declared to the sign-off run as given in the following table. The constraints bound each
path between the domains to one core period (889 ps, clock latency ignored) and drop its hold check. The
crossings check passed 9 of 9 items in run S1.

============  =======================================================  ========================================
Scheme        Signals                                                  Reason
============  =======================================================  ========================================
reset         ``rst_n``, ``preset_n``, in ``func`` and ``shift``       each enters only its two-flop
                                                                       synchronizers
synchroniser  ``u_apb_bridge.request``, ``u_regfile.ack``,             one ``rme_sync`` each
              ``u_regfile.irq_line``, ``u_regfile.reset_status``
qualified     ``u_apb_bridge.address``, ``u_apb_bridge.write_data``,   held in ``pclk`` registers for the whole
              ``u_apb_bridge.write``, ``u_apb_bridge.strobe``          handshake, used after the synchronized
                                                                       request
qualified     ``u_regfile.rdata``, ``u_regfile.slverr``                held in core registers until the
                                                                       acknowledge falls, taken after the
                                                                       synchronized acknowledge
static        ``scan_in`` to ``u_tile*.scan_in``, in ``func``          no data taken while ``scan_en`` is 0,
                                                                       timed in the ``shift`` mode
============  =======================================================  ========================================

9. Estimates
============

The kit gives the SRAM a typical view only (TT, 0.70 V, 25 C), with no layout. The following figures
rest on it:

- Timing. The SRAM's delays at all corners come from its typical view, with a 10 % derate in place of the
  5 % OCV of the other cells, so its clock-to-output of 218 ps is timed as 240 ps. The setup and hold
  slacks of the top are estimates, in the sign-off run and in the flat timing (run S1).
- Power. Each SRAM is modelled at 4 mW on top of the power of its typical view, 42.9 mW for the nine. The
  top's power of 146.8 mW, of which 131.0 mW lie in the tiles and SRAMs (run S1), is an estimate. It is
  computed at the typical corner with the activity of the sustained-workload run of the testbench.
- IR drop. The drop of section 4.2 rests on that power and on the assumed bump feed, so it is an estimate.

No port path reaches an SRAM pin, since each input ends at a register and each output comes from one
(Winkle-RME interface, section 2.1). The port budgets and the port arcs of the Liberty views therefore do
not rest on the SRAM's view. Firm figures need SRAM views at SS and FF with their power, and a whole sign-off
run of the top on them.

10. Hand-off files
==================

10.1 Files
----------

``make handoff`` builds the files from the final layouts that ``make signoff`` has checked, into
``build/handoff/rme_top/`` and ``build/handoff/rme_tile/``. They are given in the following table, where
``<level>`` is ``rme_top`` or ``rme_tile``.

============================  ================================================================================
File                          Content
============================  ================================================================================
``<level>.gds``               merged GDS as checked, the top's with the tiles' layouts and the SRAMs as
                              empty cells
``<level>.lef``               abstract with the outline, the signal and supply pins and the obstructions
``<level>_slow.lib``          Liberty at SS, 0.63 V, 100 C
``<level>_typical.lib``       Liberty at TT, 0.70 V, 25 C
``<level>_fast.lib``          Liberty at FF, 0.77 V, 0 C
``<level>.v``                 netlist as checked, physical-only cells included
``<level>_sim.v``             the same netlist without physical-only cells (taps, fill, decap), for simulation
``<level>_slow.spef``         parasitics from the extraction of the sign-off run, one file a corner
``<level>_typical.spef``
``<level>_fast.spef``
``<level>_func.sdc``          standalone constraints of each mode, which read in a clean timer
``<level>_shift.sdc``
``MANIFEST.txt``              in ``build/handoff/``, the SHA-256 sum of each file, the commit and the sign-off
                              run that the files come from
============================  ================================================================================

The top's netlist holds the tiles and the SRAMs as cells. A simulation of ``rme_top_sim.v`` therefore needs
``rme_tile_sim.v`` and an SRAM model (the project's simulations use ``tb/models/fakeram7_256x256.v``). A
timing run of the top needs the tile's Liberty views, or its netlist and SPEF under each ``u_tileN``, and the
kit's SRAM view. The sign-off run of the top times each tile by its Liberty view, and the flat timing of
run S1 checked the same paths cell by cell. The Liberty views are written without a driving cell on the
ports, so the SoC's drivers are added when the block is timed in place.

The files of ``rme_tile`` describe the tile as the top uses it: 89.80 x 60.21 um (run S1), all signal pins
on the south edge on M5, supply pins on its M6 straps, and budgets of 300 ps in and out on ``clk`` with a
BUFx4 driver and a 4 fF load. The SoC needs them only to simulate or time the top's netlist.

The SRAMs have no layout in the kit, so LVS of the top treated them as black boxes (run S1), and the SoC must
merge the layout of its memory into the nine empty cells. The DRC of the top's sign-off run covered 360 of
the die's 1,800 windows and found markers only in the rules that stock blocks break (run S1). DRC and LVS of
the merged chip, with the memory layouts in place, are left to chip integration.

10.2 Liberty views
------------------

The Liberty views are written from the final layout and its extracted parasitics with the constraints of the
flow: ``clk`` at 889 ps, ``pclk`` at 5 ns, ``scan_en`` free, no driving cell and no clock uncertainty. Each
arc counts from the edge at the block's clock pin and holds the block's own clock tree. The block must be
timed with propagated clocks, because OpenSTA leaves that tree out of the arcs when the clocks are ideal
(``apb_prdata[8]`` at SS: 221.6 ps ideal, 326.7 ps propagated, run H2). A port has arcs to each clock whose registers it reaches, so ``scan_en`` and
``preset_n`` have arcs to both clocks. The tables of an output count the load from the pin's own capacitance
(the block's wire to the pin, 0.09 to 3.81 fF), which OpenSTA adds to the load of the net, as the tables
assume.

The clock-to-output arcs carry no OCV derate, so the SoC's own derate must be applied to them. The
comparison's tolerance rests on this. In run R9 its worst port, ``m_res_tdata[63]`` at SS, lay 30.9 ps from
the flat arrival with the block's 5 % derate, against 31.6 ps allowed, and 30.6 ps of that is the derate of
its 611.2 ps. In run H2 every late arc lay 4.8 to 5.0 % below the flat timing and every early arc 4.9 to
5.0 % above it. The setup and hold arcs, in contrast, were written with the derate. At ``m_res_tready`` the
view's setup arc (-141.3 ps at SS) lies 0.6 ps from the derated flat timing and 28.4 ps from the flat timing
without derate (run H2). These arcs therefore hold the block's own OCV already, and the SoC's derate must not
be applied to them again (as a ``-cell_check`` derate would).

The views of run R9 were compared port by port with flat timing of both levels in run H2, at SS and FF, as
the following table shows. The scan ports were timed in the ``shift`` mode and the others in the ``func``
mode. The resets are compared as the setup arcs that the views hold (see below). An arc passes when it
lies within 5 % of the view's own arc, the error of the table's load step and 1 ps of the flat arc.

================================  =====  ====  ===================================  ===================================
Ports                             Mode   Arcs  Largest difference at SS             Largest difference at FF
================================  =====  ====  ===================================  ===================================
``s_feat_*``, ``m_res_*``         func   668   ``s_feat_tready`` late, -40.1 ps     ``s_feat_tready`` late, -23.6 ps
                                               (42.2 ps allowed)                    (25.5 ps allowed)
``apb_*``, ``irq``                func   170   ``apb_prdata[10]`` late, -17.0 ps    ``apb_prdata[10]`` late, -8.5 ps
                                               (18.4 ps allowed)                    (9.8 ps allowed)
``rst_n``, ``preset_n``           func   3     ``rst_n`` setup, 0.0 ps              ``preset_n`` setup on ``clk``,
                                               (14.5 ps allowed)                    -0.1 ps (3.6 ps allowed)
``scan_en``, ``scan_in[8:0]``,    shift  40    ``scan_out[6]`` late, -84.0 ps       ``scan_out[6]`` late, -43.0 ps
``scan_out[8:0]``                              (88.3 ps allowed)                    (45.3 ps allowed)
================================  =====  ====  ===================================  ===================================

All 881 arcs passed at both corners. Closest to its limit were ``scan_in[4]`` at SS (setup 6.0 ps in the view,
5.5 ps flat, 1.3 ps allowed) and ``scan_in[3]`` at FF (0.6 ps and -0.1 ps, 1.0 ps allowed). Of the 661 setup
and hold arcs, 646 at SS and 651 at FF lie within 1 ps of the flat timing. The others, on ``s_feat_tuser``,
``s_feat_tlast`` and ``m_res_tready``, are 1.6 to 13.2 ps larger in the view, which is pessimistic.

The views are written with the warning that the path exceptions given with ``-through`` or ``-to`` are left
out. Neither level's constraints have one with ``-through``. Those given with ``-from`` alone stay in the
views, but an arc carries no required time, so a bound of ``set_max_delay`` leaves it as a plain setup arc.
The exceptions of the ``func`` and ``shift`` modes are not in the views at all, since these are written in
the flow's mode. The following table gives, for each port group, what the views lack and how that changes
an integrator's timing of the ports.

=========================  ==========================================  ========================================
Ports                      Exceptions the views lack                   Integrator's timing with the views
=========================  ==========================================  ========================================
``s_feat_*``, ``m_res_*``  none                                        as the block's
``apb_*``, ``irq``         the bounds of the crossing between ``clk``  as the block's, since no port path
                           and ``pclk`` (``-from`` and ``-to`` a       crosses (every arc of these ports is on
                           clock, section 8)                           ``pclk``)
``scan_in[8:0]``           ``set_false_path -from`` (``func``)         pessimistic in ``func``: the views time
                                                                       the scan inputs, which the block does
                                                                       not, so the SoC must add the false path
``scan_en``                the crossing bounds, on its paths to the    pessimistic: the views check setup and
                           ``pclk`` flops, since its budget is on      hold on ``pclk``, where the block bounds
                           ``clk``                                     the path to one period and checks no hold
``scan_out[8:0]``          ``set_max_delay 10000 -to`` (flow) and      pessimistic in ``func``: the arcs are
                           ``set_false_path -to`` (``func``)           unchanged, but the SoC's timer checks
                                                                       them at the functional period, so the
                                                                       SoC must add the false path
``rst_n``, ``preset_n``    none: ``set_max_delay                       pessimistic: the views ask a setup time
                           -ignore_clock_latency -from`` and           to the clock pin, counting the clock
                           ``set_false_path -hold -from`` stay, so     latency, of inputs that only have to
                           the views hold setup arcs and no hold       reach their synchronizers within one
                           arcs                                        period, so the SoC can time them as the
                                                                       asynchronous inputs they are
=========================  ==========================================  ========================================

In the ``shift`` mode the scan ports are timed as the block times them, apart from the hold check of
``scan_en`` on ``pclk``. No port group is timed optimistically through a lacking exception.

The views of ``rme_tile`` lack the bound of ``set_max_delay 10000 -to`` on its ``scan_out[1:0]`` in the
flow's mode. The top's constraints time those paths themselves, so the view is used only where the top's
netlist is timed, and there the lack is pessimistic in the ``func`` mode for the same reason as at the top.

10.3 Rebuilding
---------------

The files are rebuilt from a clean checkout with two commands, with the tools that the README lists
(Winkle-RME tool setup, section 1)::

    make signoff
    make handoff

``make signoff`` builds both levels from the RTL to their merged GDS, runs the whole sign-off run on the tile
and then on the top, and runs the project's checks on the final layouts. It must end with SIGNOFF PASS at both
levels and ``0 failed``. In the release run R9 the rebuild to both GDS took 7 minutes, the top's sign-off
run 2 h 24 min at ten jobs and the own checks 44 minutes. ``make handoff`` then writes the files of section
10.1 from those layouts and sign-off runs. A single file is not rebuilt alone, because each must come from
the checked layout. A change to the RTL, the constraints or the flow therefore needs both commands again,
and the manifest names the commit and the run that a set of files belongs to.

11. Not checked
===============

The following was not analysed or is not on record:

- the IR drop at a bump feed coarser than that of section 4.2, dynamic drop and current density,
- the SRAM at SS and FF, and its power (section 9),
- DRC outside the 360 windows of run S1, and DRC and LVS with the memory layouts merged,
- clock periods other than 889 ps for ``clk`` and 5 ns for ``pclk`` in the simulations,
- the mean clock arrivals and the lengths of the scan chains, which sections 5.1 and 6 say how to obtain,
- the arcs of the typical corner's views and of the tile's views against flat timing (section 10.2).
