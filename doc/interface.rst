====================
Winkle-RME interface
====================

1. Interfaces
=============

``rme_top`` takes feature maps from the NPU on an AXI4-Stream slave on its west edge and sends one
64-bit record per target on an AXI4-Stream master on its east edge. Software configures it and reads its
status over APB4 on the north edge, where the clocks, resets, interrupt and scan ports also lie. The
interfaces are summarized in the following table. Budgets are input and output delays in the ``func``
mode.

=====================  =====  ========  =======  =============================================
Interface              Edge   Clock     Budget   Peer
=====================  =====  ========  =======  =============================================
Feature stream in      west   ``clk``   356 ps   NPU, adjacent
Result stream out      east   ``clk``   445 ps   SoC fabric, farther away
APB4 and interrupt     north  ``pclk``  2.25 ns  APB interconnect and interrupt controller
Clocks, resets, test   north                     clock and reset controllers, test controller
=====================  =====  ========  =======  =============================================

2. Ports
========

2.1 Top ports
-------------

Every input of the top goes to a register through at most the logic that decides whether that register
loads, and every output comes directly from a register, except ``s_feat_tready``, which is the AND of
two registers (section 3.3). The budgets then leave the time given in Winkle-RME specification, section
9.1, for the wire to or from the pin. The ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 7 60

   * - Port
     - Dir
     - Width
     - Clock
     - Driver, load and reason
   * - ``clk``
     - in
     - 1
     -
     - Core clock from the SoC. It drives every core register, the nine SRAMs and the clock pin of each
       tile through one tree, whose skew is held flat across both levels.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock from the SoC. It drives the APB bridge and the ``irq`` register, which sit in the gap of
       the north row next to the APB pins.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset from the reset controller, active low. Its only load is the core reset synchronizer, an
       ``rme_sync`` whose output feeds the registered reset copies of the core's units (Winkle-RME
       specification, section 9.3). It must stay low for at least three rising edges of a running
       ``clk``.
   * - ``preset_n``
     - in
     - 1
     - async
     - APB reset, active low. It goes to one ``rme_sync`` in the bridge, which resets the ``pclk`` domain,
       and to one in the register file, which makes the core ignore requests while APB is in reset. It
       must stay low for at least two rising edges of a running ``pclk``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable from the test controller, 0 in ``func``. It drives the scan select of every scan
       flip-flop and the test enable of every clock gate, through a buffer tree.
   * - ``scan_in``
     - in
     - 9
     - both
     - Scan chain inputs from the tester. Bit k starts chain k. Chains 0 to 7 are clocked by ``clk`` and
       chain 8 by ``pclk``, both at 10 ns in the ``shift`` mode.
   * - ``scan_out``
     - out
     - 9
     - both
     - Scan chain outputs, tied to 0 in the RTL and connected to the last flip-flop of each chain when the
       flow stitches the chains. They are valid only in the ``shift`` mode. In ``func`` they toggle with
       the last flip-flop of each chain, are not timed and must not be read.
   * - ``s_feat_tvalid``, ``s_feat_tdata``, ``s_feat_tuser``, ``s_feat_tlast``
     - in
     - 1, 256, 9, 1
     - ``clk``
     - Feature beats from the NPU. They load the loader's input register beside the bank block,
       which the 506 ps left after the budget reach from the west edge.
   * - ``s_feat_tready``
     - out
     - 1
     - ``clk``
     - The loader's free-entry register, beside the bank block, ANDed with the loader's
       reset copy (section 3.3).
   * - ``m_res_tvalid``, ``m_res_tdata``
     - out
     - 1, 64
     - ``clk``
     - Head register of the record FIFO at the east end of the spine, beside the pins.
       ``m_res_tvalid`` is that register's valid bit, which resets to 0.
   * - ``m_res_tready``
     - in
     - 1
     - ``clk``
     - Fabric's ready. Its load is the read side of the record FIFO, within the 417 ps that the budget
       leaves.
   * - ``apb_psel``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``
     - in
     - 1, 1, 12, 32, 4
     - ``pclk``
     - APB requester. Their load is the bridge, which holds address, data, strobe and direction in its
       own registers for the whole crossing.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - Not read. The bridge starts an access on ``apb_psel`` alone, and its earliest answer comes two
       ``pclk`` edges later, in the access phase.
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - Ignored, with no load. It is present because APB4 defines it.
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - Bridge registers. PREADY and PSLVERR are one-cycle pulses, and PRDATA holds its value between
       accesses.
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, a ``pclk`` register loaded from the synchronized level IRQ_EN and ERROR.

2.2 Tile ports
--------------

The tile is hardened on its own, and all its ports lie on its south edge. Its input ports load tile
input registers, and its outputs come from registers. The ports are listed in the following table.

=================  ===  =====  ===================================================================
Port               Dir  Width  Driver and load
=================  ===  =====  ===================================================================
``clk``            in   1      top clock tree, to the tile's own tree
``rst_n``          in   1      the reset copy of the tile's facing pair in spine stage B, used
                               synchronously
``scan_en``        in   1      the top's scan enable tree
``scan_in``        in   2      bit 0 from ``scan_in[k]`` of the top, bit 1 from ``scan_out[0]``
``scan_out``       out  2      bit 0 back into ``scan_in[1]``, bit 1 through a top segment to
                               ``scan_out[k]``
``ctl_hold``       in   1      depth-2 copy (!adv), sampled into ``hold_q`` on every edge, which
                               resets to 1
``op_data``        in   8      spine stage B, the step's exemplar operand (signed INT8)
``ctl_mac``        in   1      spine stage B, the step multiplies and accumulates
``ctl_first``      in   1      spine stage B, first mac step of a map (load instead of add)
``ctl_load``       in   1      spine stage B, v = 0 of a slice (active slice loads the next)
``ctl_drain``      in   1      spine stage B, the step shifts this tile's accumulators
``feed_valid``     in   1      feeder spine stage, ``feed_data`` carries a chunk
``feed_row``       in   1      feeder spine stage, response row p of the chunk
``feed_data``      in   64     feeder spine stage, eight search bytes, byte 0 in bits 7:0
``res_valid``      out  1      one-cycle pulse per drained value, to the result spine stage
``res_data``       out  32     the drained value (signed INT32), with ``res_valid``
=================  ===  =====  ===================================================================

3. Feature stream
=================

3.1 Beats and maps
------------------

A beat is transferred at a rising edge of ``clk`` where ``s_feat_tvalid`` and ``s_feat_tready`` are both
high. A beat carries 32 bytes, byte 0 in bits 7:0, in the layout of Winkle-RME specification, section
2.3. ``s_feat_tuser`` carries the track in bits 8:2 and the kind in bits 1:0. The kinds are given in the
following table.

====  ==========  =====  ====================================
Kind  Map         Beats  Position in its target
====  ==========  =====  ====================================
0     scale 0     1,764  S0
1     scale 1     1,764  S1
2     scale 2     1,764  S2
3     exemplar    144    E, always the start of a new target
====  ==========  =====  ====================================

A map's count of beats comes from the kind on its first beat, and the TUSER of its later beats is
ignored. TLAST must be 1 on a map's last beat and 0 on every other beat. A map ends at its TLAST beat or
at its count, whichever comes first. A lost or extra beat therefore costs only the map in which it
occurs, a missing TLAST costs the map after it as well, and the stream is framed correctly again from
the next map boundary.

- A TLAST before the count flags the map and ends it there. The missing beats count as written. The
  rest of the current row is added to the stream position, and every remaining row takes its slot in
  turn as a phantom row (section 3.2), so the slot rings and the sequencer stay in step. The next beat
  is the first beat of a map.
- A count reached without TLAST flags the map. The loader then drops the beats that follow, up to and
  including the next beat with TLAST. A dropped beat is accepted as usual but written nowhere and not
  counted in the stream position, and the beat after the dropped TLAST is the first beat of a map. A
  TLAST one beat late therefore flags one map, and a missing TLAST also loses the map that follows.

3.2 Targets
-----------

A target is an exemplar followed by scales 0, 1 and 2 (positions E, S0, S1 and S2). The loader assembles
targets by the following rules:

- A kind-3 map always opens a new target. If the current target still expects a scale, it is first
  closed with phantom maps for its missing positions, and each phantom map is flagged.
- A scale map that arrives where an exemplar is expected gets a phantom exemplar first, which is flagged,
  and then takes position S0.
- A scale map takes the next position. It is flagged if its kind differs from the scale of that
  position, or if its track differs from the track that opened the target (the exemplar's, or for a
  phantom exemplar the scale map's).

A phantom map writes nothing but is handed on as complete. Its words count as written and each of its
rows takes its slot in turn, so the slot rings and the sequencer never lose step. It is computed like any
other map, on whatever its slots hold, and its phases release its slots as those of any map do. A
phantom search map counts as a completed map in MAP_PERIOD.

A target's record carries the OR of its maps' flags. A flagged record holds the track that opened the
target and its error bit, and its score, position and scale are unspecified. Every flagged map sets
STATUS.ERROR, no later than the flagged record leaves. The outcomes of the stream errors are given in the
following table.

=====================================  ============================================================
Stream                                 Outcome
=====================================  ============================================================
TLAST on a beat before the last        the map is flagged and ends at that beat, its other rows
(map cut short, one beat short)        are phantom rows, and the next beat starts a map
TLAST one beat late (map one beat      the map is flagged, and the extra beat is dropped
long)
TLAST missing                          the map is flagged, and the beats that follow are dropped up
                                       to and including the next TLAST, normally the whole next map
Scale map of the wrong kind            the map is flagged and takes the next position
Scale map of the wrong track           the map is flagged, the record keeps the opening track
Exemplar where a scale is expected     flagged phantoms close the current target, and the exemplar
                                       opens the next target
Scale map where an exemplar is         a flagged phantom exemplar opens the target with the map's
expected                               track, and the map takes S0
=====================================  ============================================================

After a core reset the loader takes the next beat as the first beat of a map at position E. A source
that was in the middle of a map when the reset came, and goes on with the rest of it, has those beats
framed as a map that begins with the first of them, which carries the TUSER of that beat. The map ends
at their TLAST, either cut short by it or, when its count is reached first, with the beats up to the
TLAST dropped. It is flagged, so the target that it opens is flagged, and the stream is
framed correctly from the beat after that TLAST. For example, with a core reset after 1,000 beats of a
scale-0 map and TUSER kind 0 on the next beat, the other 764 beats get a phantom exemplar and form a
scale-0 map cut short in row 9, and the next exemplar closes that target with phantom maps for S1
and S2.

3.3 Ready
---------

``s_feat_tready`` is the loader's free-entry register ANDed with the loader's reset copy. The free-entry
register resets to 1 and is 0 while both entries of the loader's two-entry buffer are pending, which
means that they hold beats not yet written. ``s_feat_tready`` is therefore low while both entries are
pending and while the loader is in reset (section 6.2). An entry is freed when the write of its beat is
granted, so the loader takes up to two beats ahead of the one it writes.

A beat waits in its entry while the slot of its row is not yet free (Winkle-RME specification, section
3.2), while a feeder reads the same search SRAM in that cycle, since the feeder's read wins, and for one
cycle at the first beat of each map, which the loader decodes before it writes. The first beat of a
search map also waits while the map descriptor queue is full, and a phantom map, one row a cycle,
delays the beat that caused it, as do the phantom rows of a map cut short by TLAST. The stream position
counts a beat when its write is granted, so a write that a feeder read defers is counted one cycle
later. A beat that the loader drops leaves its entry in the cycle in which it is at the head.

An exemplar beat at the head of the buffer with its slot free asks the sequencer for one held step. If
the step then due is a MAC step, the array holds for that step and the beat is written in the port cycle
that the hold frees. If a DRAIN or FILL step is due, or the array has nothing to do, the beat is written
without a hold, since only MAC steps read ``u_ebank``. A target's 144 exemplar beats therefore hold the
array for at most 144 steps.

4. Result stream
================

A record is transferred at a rising edge of ``clk`` where ``m_res_tvalid`` and ``m_res_tready`` are both
high. ``m_res_tvalid`` stays high and ``m_res_tdata`` stable until the record is taken. Records leave in
the order in which their targets complete. The record FIFO holds two records. While it is full, the
maps at positions S0 and S1 of the next target still drain, and the drain of its S2 map waits with the
array held, so backpressure stops the engine and then the feature stream.

The 256th value of a target's third map reaches the post-processor at some edge E, the edge at which
MAP_PERIOD is updated. The record enters the FIFO at edge E + 12, so with the FIFO empty
``m_res_tvalid`` is high from the 13th cycle after the one that carries the 256th value. The record's
bits are given in the following table.

=====  =====================================================================
Bits   Field
=====  =====================================================================
31:0   score P of the chosen scale, signed two's complement
39:32  column position in quarter cells, 4j + q, signed 8 bits
47:40  row position in quarter cells, 4i + q, signed 8 bits
49:48  chosen scale, 0 to 2
56:50  track
62:57  zero
63     error flag
=====  =====================================================================

The score and positions are computed as in Winkle-RME specification, section 6.

5. Registers
============

5.1 Register map
----------------

The registers are 32 bits wide at byte addresses on ``apb_paddr[11:0]``, one word each. The register map
is given in the following table.

===============  ============  ==========  ============  ==================================================
Address          Name          Access      Reset         Content
===============  ============  ==========  ============  ==================================================
0x000            ID            RO          0x524D_4501   identification
0x004            CTRL          RW          0x0000_0000   bit 0 PAUSE, bit 1 IRQ_EN
0x008            STATUS        RO, W1C     0x0000_0000   bit 0 ERROR (W1C), bit 1 BUSY, bit 2 HELD
0x00C            MAP_PERIOD    RO          0x0000_0000   bits 15:0 last map period, bits 31:16 search
                                                         maps completed
0x010            RECORDS       RO          0x0000_0000   bits 15:0 records sent, bits 31:16 flagged records
                                                         sent
0x014            INFLUENCE     RW          0x0000_0000   bits 15:0 influence a (UQ0.16)
0x018            PENALTY       RW          0x0000_FFFF   bits 15:0 penalty p (UQ0.16)
0x040 + 4i       WINDOW[i]     RW          0x0000_FFFF   bits 15:0 window entry w[i] (UQ0.16), i = 0 to 15
===============  ============  ==========  ============  ==================================================

Unused bits read 0 and ignore writes. ``apb_pstrb`` masks a write by byte, so CTRL and the clearing of
STATUS.ERROR need ``apb_pstrb[0]``. A write to a read-only register or bit is ignored and ends without
error. An address outside the map, including 0x01C to 0x03C and 0x080 and above, ends with PSLVERR = 1,
reads 0 and has no effect. ``apb_paddr[1:0]`` and ``apb_pprot`` are ignored, so 0x005 addresses CTRL.
PRDATA is 0 after a write and after a refused access (section 6).

5.2 Fields
----------

The fields with behaviour beyond storage are described in the following table.

==============================  ======================================================================
Field                           Behaviour
==============================  ======================================================================
CTRL.PAUSE                      holds the array at the next decision, so every lane holds four edges
                                later, and a drain in progress holds with it. The loader goes on
                                taking beats into free slots
CTRL.IRQ_EN                     enables ``irq``
STATUS.ERROR                    set by every flagged map, sticky, cleared by writing 1
STATUS.BUSY                     1 while the loader holds a beat or is framing a map, a map is
                                queued, computing or draining, drained values are on their way to
                                the post-processor, or the flush after a drain runs. A loader that
                                only waits for a TLAST up to which it drops beats is not busy
STATUS.HELD                     1 while PAUSE holds the array
MAP_PERIOD[15:0]                clk cycles between the last steps of the last two maps, saturating at
                                0xFFFF, counted from edge R + 2 (section 6.2) for the first map
MAP_PERIOD[31:16]               search maps completed, phantom search maps included, modulo 2^16
RECORDS[15:0]                   records that left the result port, modulo 2^16, where a record
                                transferred at edge T is counted at edge T + 2
RECORDS[31:16]                  flagged records that left the result port, modulo 2^16, counted
                                with RECORDS[15:0]
INFLUENCE, PENALTY, WINDOW      copied by the post-processor with the first value of a target's
                                first map
==============================  ======================================================================

The last step of a map is counted when its 256th drained value reaches the post-processor. Both fields
of MAP_PERIOD change in the same cycle, so one read returns a consistent pair, and the same holds for
RECORDS. With no backpressure each interval between records equals the sum of the three map periods of
the later record's target. A read of STATUS that follows the completed write of PAUSE = 1 returns
HELD = 1, and one that follows the completed write of PAUSE = 0 returns HELD = 0.

5.3 Access
----------

The bridge starts an access when it sees PSEL, in the setup phase, and holds address, write data, strobe
and direction in ``pclk`` registers until the access ends. It forwards the access to the core register
file by a four-phase handshake through ``rme_sync``. The request rises, the acknowledge rises, the
request falls and the acknowledge falls, and the idle state on each side is its reset state. The bridge
raises a request only while it sees the acknowledge low. Read data stays in core registers until the
acknowledge falls. When the bridge sees the acknowledge, it ends the access with a one-cycle pulse of
PREADY, together with PSLVERR for an unmapped address and with PRDATA, which then holds until the next
access ends. The number of wait states depends on the phase of the two clocks and is not fixed.

The core performs the access in one ``clk`` cycle, which is the cycle that the rules of section 6 refer
to. It acts only on a request that rises after it has seen the request low while its synchronized
``preset_n`` was high and its own reset status was clear, so that a request raised around either reset
is never performed late or twice.

``irq`` is IRQ_EN and ERROR, taken from a core register through ``rme_sync`` into a ``pclk`` register. It
follows a change of either bit within one ``clk`` cycle and four ``pclk`` cycles.

6. Collisions and resets
========================

6.1 Requests on one address or resource
---------------------------------------

Where two requests can meet on one register or resource, the outcome is given in the following table.
Where the table says the order is free, either outcome is correct and a testbench must accept both.

================================================  ===================================================
Requests                                          Outcome
================================================  ===================================================
Write of 1 to STATUS.ERROR and a new flagged map  ERROR stays 1, the new error wins
in the same core cycle
Read of STATUS, MAP_PERIOD or RECORDS in the      the value before or after the update, order free,
cycle that the engine updates it                  and the fields of one register always from one
                                                  update
Write of CTRL.PAUSE while the array runs          the array holds from the fourth edge after the
                                                  decision that follows the write, with no step lost
                                                  or repeated
Write of WINDOW, INFLUENCE or PENALTY while a     the target in progress keeps its copy, the write
target is in progress                             applies to the next target whose first value
                                                  reaches the post-processor after the write
The same write in the cycle of the copy           applies to the next target
Loader write and feeder read on one search SRAM   the feeder's read wins, the beat waits in the
                                                  write buffer
Loader write and exemplar reader on ``u_ebank``   with a MAC step due, the array holds one step and
                                                  the write takes the port cycle that the hold
                                                  frees, otherwise the write takes a free cycle
Two APB accesses                                  performed one at a time, in APB order
================================================  ===================================================

6.2 Core reset alone
--------------------

The core reset passes the synchronizer and one stage of registered copies (Winkle-RME specification,
section 9.3). The edges that follow from this are given in the following table, where S is the rising
edge of ``clk`` at which the synchronizer first samples ``rst_n`` low, and R the one at which it first
samples it high again.

=======  ==================================================================================
Edge     Event
=======  ==================================================================================
S + 2    ``s_feat_tready`` falls, so S + 2 is the last edge that can transfer a beat
S + 3    ``m_res_tvalid`` falls as the record FIFO resets, so S + 3 is the last edge that
         can transfer a record
R + 2    ``s_feat_tready`` rises
R + 3    the first beat after the reset can be transferred
R + 23   the core's reset status falls
=======  ==================================================================================

While the core is in reset, ``s_feat_tready`` and ``m_res_tvalid`` stay low, so no beat and no record is
transferred. A beat transferred up to edge S + 2 is lost with the rest of the core's state, and a record
transferred at S + 3 has left the core. A core reset clears every map in progress, the records in the
FIFO, and all core registers, including CTRL, STATUS, the counters and the configuration registers, to
their reset values. ``irq`` falls after the reset, since ERROR and IRQ_EN are cleared. A beat offered
during the reset or in the cycles before R + 3 waits for ``s_feat_tready`` and is taken as the first beat
of a map.

The core's reset status stays set for 20 cycles after the core registers leave reset, so that the
bridge sees it at the clock periods of Winkle-RME integration notes, section 5.1, and it is synchronized
into the bridge. While the bridge sees it set, an APB
access, including one already in flight, ends with PSLVERR = 1 and has no effect. An access that the
core completed just before the reset began may instead end normally, and the order is free, since the
reset clears the registers either way. An APB access whose PSEL is first sampled high at the first
rising edge of ``pclk`` after ``rst_n`` rises ends with PSLVERR = 1 and no effect.

6.3 APB reset alone
-------------------

An APB reset alone leaves the core running with its registers unchanged, and no access is replayed. The
core ignores requests while its synchronized ``preset_n`` is low, and its synchronizer sees the reset
within three ``clk`` cycles, well before the bridge's own registers reset two or three ``pclk`` cycles
after ``preset_n`` falls. An access in flight when ``preset_n`` falls is therefore performed once or not
at all, and the order is free. The core must likewise see ``preset_n`` rise before the bridge can raise
its first request, which holds for the clock periods given in Winkle-RME integration notes, section 5.1,
at any phase between the clocks. While the bridge is in reset PREADY, PSLVERR and ``irq`` are low. After
the reset the bridge raises a request only once it sees the acknowledge low. An APB access whose PSEL is
first sampled high at the first rising edge of ``pclk`` after ``preset_n`` rises is extended by wait states
until the bridge leaves reset, and is then performed normally.

6.4 Both resets
---------------

With both resets asserted together the block starts as after power-up. Each domain leaves reset on its
own clock, and an APB access ends with PSLVERR = 1 until the bridge sees the core's reset status clear.
