========================
Winkle-RME specification
========================

1. Design
=========

Winkle-RME is the cross-correlation score-map engine of the tracking SoC. For each target it receives
one 6x6x128 INT8 exemplar and three 21x21x128 INT8 search maps, one for each scale, computes the exact
16x16 INT32 cross-correlation of each search map with the exemplar, weights it with a cosine window,
finds and refines the peak, and after the third scale sends one 64-bit record. The method is the fully
convolutional Siamese tracker scored over three scales (Towards real-time and energy efficient Siamese
tracking, section 2.1), with the 128-channel, 8-bit final embedding of that paper's network (section 3).

The engine is built in ASAP7 at 1.125 GHz as two levels. Eight instances of the correlation tile
``rme_tile`` sit under the top ``rme_top``, which holds the nine SRAMs and every other unit. The names in
the following table are fixed, and the RTL, the constraints and the sign-off configuration use them
unchanged.

==================  ============================================================================
Item                Name
==================  ============================================================================
Levels              ``rme_top``, ``rme_tile`` (instances ``u_tile0`` to ``u_tile7``)
SRAMs               ``u_ebank``, ``u_sbank0`` to ``u_sbank7``, each an ``rme_sram`` holding one
                    ``fakeram7_256x256``
Clocks              ``clk`` (core, 889 ps), ``pclk`` (APB, 5 ns, asynchronous to ``clk``)
Resets              ``rst_n`` (core), ``preset_n`` (APB), active low, synchronized by ``rme_sync``
Modes               ``func`` (``scan_en`` = 0), ``shift`` (``scan_en`` = 1, both clocks at 10 ns)
Clock gate          ``rme_clock_gate`` (ASAP7 ICG cell, test enable from ``scan_en``)
Lanes per tile      ``LANES`` = 32, the only value that the RTL builds
==================  ============================================================================

The units and their sizes are listed in the following table. The trial figures come from a synthesis
of each unit on its own at SS with LVT cells, with the tiles as black boxes and before any placement, so
they contain no placement repeaters and are estimates. The figures of the flow's first synthesis and of
placement are recorded per unit in the run record "Lane count and first cell counts".

=================  =====  ======================================================  ======  ======
Unit               Level  Function                                                Plan    Trial
=================  =====  ======================================================  ======  ======
Loader             top    Two-entry input buffer, framing, slot rings, bank        1,000   2,008
                          writes, map descriptor queue
Exemplar reader    top    Reads ``u_ebank`` on each MAC step and selects the         600     264
                          operand byte
Feeders            top    Eight read engines, each with a 256-bit word register    5,200   4,072
                          and its chunk select
Rotation           top    Chooses the feeder of each tile row, one of seven                2,007
Spine              top    Reset and advance copies, operand stages A and B, one    2,500   1,852
                          feed and one result stage
Post-processor     top    Window, peak, refinement, penalty, scale choice,         5,000   7,391
                          record FIFO
Sequencer          top    Step counters, feed shadow, advance decision, drain,     1,700   1,559
                          slot releases, map period
Register file      top    APB registers in the core domain                                 1,247
APB bridge         top    Handshake to the core in the ``pclk`` domain                       240
Top total          top                                                            16,000  20,671
Correlation tile   tile   Input registers, two slice machines, 32 lanes, drain    27,000  20,063
=================  =====  ======================================================  ======  ======

The plan's figure for the feeders includes the rotation, and the sequencer's includes the register file
and the bridge. The top exceeds its plan by about 4,700 cells. ASAP7's flip-flops have only an inverted
output, so most of them need an inverter beside them, about 650 cells on the feeders' 2,048 word bits and
about 1,600 in the post-processor. The loader's two 256-bit entries and their read multiplexer take about
1,150 cells, and the rotation about four cells a bit. The post-processor also holds a 528-bit line buffer
and a 288-bit configuration copy.

2. Computation
==============

2.1 Response
------------

The response of one scale is R[i][j] = sum over u, c, v of Z[u][v][c] x X[i+u][j+v][c], with i and j in
0..15, u and v in 0..5 and c in 0..127. Z is the exemplar and X the search map, both indexed by row,
column and channel. The largest magnitude is 4,608 x 128 x 128 = 75,497,472, below 2^27, so the INT32 accumulators
never saturate. The extremes are +75,497,472 (all operands -128) and -74,907,648 (127 against -128).

2.2 Step order
--------------

One step broadcasts one exemplar operand Z[u][v][c] to all 256 lanes, and lane (i, j) multiplies it by
X[i+u][j+v][c]. Steps run with u outermost, c in the middle and v innermost, so a map takes
6 x 128 x 6 = 4,608 steps. Tile t holds response rows 2t and 2t + 1 (p = 0 and 1), with 16 lanes each, and
lane j of a row computes column j.

Because v is innermost, the 16 lanes of response row i need the 21 bytes X[i+u][0..20][c] for each (u, c).
These bytes are a slice. At v = 0 the row's active slice register loads the next slice, and on each
following step it shifts by one byte toward byte 0, so that byte j is lane j's search operand. Each
response row needs one slice every six steps.

2.3 Stream layout
-----------------

Exemplar and search maps use one layout. Rows arrive in order. Within a row the byte offset is
width x channel + column, so the columns of one channel are contiguous. Bytes are packed 32 to a beat with
byte 0 in bits 7:0. The sizes that follow from this are given in the following table.

=========  =====  =========  =========  ==========  ======================================
Map        Width  Row bytes  Row beats  Map beats   Operand address in row
=========  =====  =========  =========  ==========  ======================================
Exemplar   6      768        24         144         Z[u][v][c] at byte 6c + v
Search     21     2,688      84         1,764       slice c at bytes 21c to 21c + 20
=========  =====  =========  =========  ==========  ======================================

Exemplar operand Z[u][v][c] is therefore byte (6c + v) & 31 of word (6c + v) >> 5 of exemplar row u. A
target is 144 + 3 x 1,764 = 5,436 beats.

3. Loader and banks
===================

3.1 Loader
----------

The loader takes beats into a buffer of two 256-bit entries and writes each beat into the slot of its
row, by the stream rules of Winkle-RME interface, section 3. The first beat of a map is decoded in one
cycle before its write. A write is granted when the slot of its row is free and no read of that SRAM is
issued for the same port cycle, which the loader judges from its own copy of the sequencer's depth-0
read bits. A feeder's read therefore always wins the port, and the write waits in its entry. An entry
is freed at its grant, and the loader's stream position counts the beat at its grant.

A map ends at its TLAST beat or at its beat count (144 or 1,764), whichever comes first. The stream
position is the map being written and the count of its beats written. When TLAST ends a map early,
the loader flags the map and writes the TLAST beat, adds the rest of the current row to the stream
position, and then takes a slot for each remaining row in turn, one a cycle, as for the rows of a
phantom map (section 3.3). A search row taken so adds 84 beats to the position, and the map is complete
after row 20. An exemplar row takes the next exemplar slot. When the count is reached without TLAST,
the loader flags the map and then drops beats, one a cycle, up to and including the next beat with
TLAST. A dropped beat is written nowhere and not counted. In both cases the next beat that the loader
keeps is decoded as the first beat of a map.

After a core reset the loader decodes the next beat as the first beat of a map at position E. The rest
of a map that the source resumes after the reset therefore ends at its TLAST as a flagged map of its
own, and the stream is framed correctly from the beat that follows (Winkle-RME interface, section 3.2).

On the grant edge the write is registered beside the memories. The port registers of the SRAM
(section 5.2) take the write address and enables, and the write word register ``write_word`` beside the
bank block takes the beat and drives the data inputs of all nine SRAMs. The SRAM writes the word on the
next edge, so the wire from the loader's buffer ends at a register and not at the SRAM pins.

Each search map gets an entry in a descriptor queue of four, which holds the map's slot bases, its
exemplar base, its position in the target, its track and its flag. The entry is retired when the map's
drain starts, and at most three entries are ever in use. A TLAST error found in a search map sets the
flag of its entry, and an exemplar's flag is carried by the scale-0 map of its target. The track passed
to the post-processor is the one that opened the target.

3.2 Slot rings
--------------

Each SRAM is a ``fakeram7_256x256`` of 256 words of 256 bits, one beat a word. Rows are stored in slots,
and the slots of each SRAM are used as a ring. The organization is given in the following table.

=============================  =====  ============  ==========  ================================
SRAM                           Slots  Words a slot  Words used  Row placement
=============================  =====  ============  ==========  ================================
``u_ebank``                    10     24            240 of 256  row u in slot (first + u) mod 10
``u_sbank0`` to ``u_sbank7``   3      84            252 of 256  row r in ``u_sbank(r mod 8)``,
                                                                next slot of that ring
=============================  =====  ============  ==========  ================================

Phase u of a map is the 768 MAC steps with that value of u. Search row r of a map is last read in phase
min(r, 5) of that map, and exemplar row u in phase u of the target's third map. A slot is released at the
last read of its row, as given in the following table. The search releases follow the feed, which runs
ahead of the computation (section 4), so a search slot is free a little before the MAC steps of its
phase end.

===========================  ==================================================================
Rows                         Release
===========================  ==================================================================
Search row r, r < 5          one slot of ``u_sbank(r)``, at the frame-step-4 read of the frame
                             that carries word 83 of phase r
Search rows 5 to 20          two slots of every search SRAM, at the frame-step-4 read of the
                             frame that carries word 83 of phase 5
Exemplar row u               one slot of ``u_ebank``, at the last MAC step of phase u of the
                             target's third map
===========================  ==================================================================

The release counts change at depth 2 (section 5.1), and the loader registers them once more before it
uses them. An exemplar occupies six slots, so the four spare slots take the next exemplar's rows 0 to 3
at once, and its rows 4 and 5 take the slots that phases 0 and 1 of the third map free. ``u_ebank`` can
therefore be full, 10 slots of 10, until phase 1 of a target's third map ends. Any 16 consecutive search
rows fall exactly two in each search SRAM, so the reads of one phase are balanced over the eight SRAMs.

3.3 Phantom maps
----------------

A phantom map (Winkle-RME interface, section 3.2) writes nothing. The loader generates its rows one a
cycle, and each row waits for its slot and takes it in turn. A phantom search row adds 84 beats to the
stream position, so the frames that read it count as present. A phantom scale map enters the descriptor
queue with its flag set and is computed like any map, on whatever its slots hold. A phantom exemplar
takes six exemplar slots and flags the scale-0 map of its target. The rows of a map cut short by TLAST
(section 3.1) are taken in the same way.

The phases of a phantom map release its slots as those of any map do (section 3.2). A phantom third
map therefore frees the exemplar slots of its target, phase u freeing the slot of row u. For example,
an exemplar A in slots 0 to 5 whose scale-2 map is missing is closed by the next exemplar B, which takes
slots 6 to 9 for its rows 0 to 3. With ten slots of ten in use, B's row 4 waits until phase 0 of A's
phantom scale-2 map frees slot 0.

4. Feeding the tiles
====================

4.1 Rows and rotation
---------------------

In phase u, row p of tile t reads search row 2t + p + u from ``u_sbank((2t + p + u) mod 8)``. Each feeder
therefore serves two rows, belonging to tiles t and t + 4 with the same p, and each tile row takes its
chunks from one of seven feeders. The rotation changes only at phase boundaries of the feed. Each
response row sees one continuous byte stream. For each map and each u = 0 to 5 it carries the 2,688
bytes of the row that the phase reads. Slice n of that stream, counted from reset, is stream bytes 21n to
21n + 20. Since 2,688 = 128 x 21 = 84 x 32, phases and maps join without gaps.

4.2 Frames and chunk timing
---------------------------

Steps are numbered in the order in which the sequencer decides them, and the registers of a step load on
later advancing edges (section 5.1). A feeder reads one 256-bit word into its word register and sends it
as four 64-bit chunks on consecutive steps (chunk k holds bytes 8k to 8k + 7). The feed runs in frames of
eight steps, and the frame step moves only with the array. At frame step 0 the sequencer decides whether
the frame sends, and a frame carries the next word for every row or for none. A sending frame has every
feeder read for its first row at frame step 0 and for its second row at frame step 4. Tiles 0 to 3 take
p = 0 as their first row and tiles 4 to 7 take p = 1. Every advancing step carries its frame's chunks,
whatever the step's kind.

The following table gives the step at which each register holds the control bits of step n and the
chunks of a frame whose step 0 is step F.

=======================  ==============  ====================  ====================================
Item                     Spine stage     Tile input register   Next
=======================  ==============  ====================  ====================================
Control of step n        n + 2           n + 3                 lane operand and active slice, n + 4
Chunk k, first row       F + 1 + k       F + 2 + k             chunk buffer, F + 3 + k
Chunk k, second row      F + 5 + k       F + 6 + k             chunk buffer, F + 7 + k
=======================  ==============  ====================  ====================================

The 768 MAC steps of a phase span 96 frames for the phase's 84 words, which leaves 12.5 % slack.

4.3 Chunk buffer and shadow
---------------------------

Each tile row has a chunk buffer of 12 chunks (96 bytes). The aligner fills the row's next-slice register
from the buffer head (21 bytes at byte offset 0 to 7 of the head chunks) when the register is empty or
being loaded and the slice's last chunk, floor((21n + 20) / 8) for slice n, has been pushed. A chunk
reaches the next-slice register one step after the buffer at the earliest. When slice n fills the
register, two chunks leave the buffer if 21n mod 8 <= 2, and three otherwise. The tile accepts chunk c
only if c - floor(21F / 8) <= 11, where F counts the slices filled so far, and a load whose ``ctl_load``
is in the tile input register at step L needs the slice's last chunk there at step L - 2 or earlier.

The sequencer keeps one shadow of the buffers for all 16 rows, since every row receives the same words
and loads the same slices. The shadow counts ahead = 32 x words sent - 21 x loads issued, in bytes, and
the steps since each of the last two words was sent. Three rules use it:

- Room. A frame may send only if ahead + 11 + ((5 - ahead) mod 8) <= 96, counting only the loads already
  issued. This is the tile's bound for the word's last chunk, with the slice after the one in the
  next-slice register at the buffer head.
- Presence. The words of a frame in phase u, word w, are present once the loader's registered stream
  position shows beat (u + 15) x 84 + w of the map being fed as written, with beats counted from 0, or
  shows a later map. Row u + 15 is the last row that the phase reads, and the stream is in order.
- Slice load. The MAC step at v = 0, which loads the next slice, is ready only if ahead >= 21 and the
  word that holds the slice's last byte, in chunk k of that word, was sent by a frame whose step 0 lies at
  least LOAD_LEAD + k steps earlier, with LOAD_LEAD = 5. Five is the least lead that brings a second-row
  chunk into the tile in time (section 4.2). The check is registered, which can delay a load by one step.

A frame without room sends nothing and does not hold the array.

5. Array, advance and freeze
============================

5.1 Array registers
-------------------

The array is every register that carries a step: the bank read ports, the operand and feed registers of
the top and the spine, and the input registers, slice registers and lanes of the tiles. Every array
register updates only on an advancing edge, so a stall neither drops nor repeats a step. The decision
register ``adv`` of the sequencer is depth 0. It is copied at depth 1 at the bank block, beside the
sequencer's depth-1 descriptor, and at depth 2 once at the bank block and once for each pair of facing
tiles, where it drives ``ctl_hold`` = !adv. Depth 3 holds the tile input register ``hold_q`` and the
local copies that enable the array registers of the top (operand stages A and B, the exemplar reader and
each feeder).

The fixed latencies are given in the following table, in clock edges counted from the bank read and
from the decision.

==================  ===================================================================  =====  ===========
Path                Registers                                                            Edges  Requirement
==================  ===================================================================  =====  ===========
Exemplar operand    port read, operand register, spine A, spine B, tile input register,  5      at most 5
                    lane operand register
Stall               decision, depth 1, depth 2, tile input register, lanes hold          4      at most 4
==================  ===================================================================  =====  ===========

The stall latency counts every edge. Edges at which the array holds are not counted in the exemplar
operand latency. Edge E + 1 after a read at edge E always advances (section 5.2), and on every later held
edge the word waits in its register while the port reads the held step again, so the lane operand
register loads the word on the fifth advancing edge from E, which is edge E + 5 + h when h edges hold in
between.

The ``ctl_mac``, ``ctl_first``, ``ctl_load`` and ``ctl_drain`` bits travel with the operand through the
same stages.

The spine's feed stage loads its chunk and row bit on an advancing edge only when the step's frame
carries a chunk, and its valid bit on every advancing edge. A tile uses the chunk and row only with
valid, so the feed bus to the tiles keeps its last chunk through an empty frame step.

5.2 Bank ports
--------------

The clock enable, write enable and address of all nine SRAMs come from depth-2 registers beside the bank
block. A read is issued at edge E only if edge E + 1 advances, and the register that captures its data
at E + 1 is an array register. When no read is issued the port is free for a loader write. The following
table follows a one-step hold decided at edge D for an exemplar beat while a MAC step is due.

=======  ========================================================================================
Edge     Event
=======  ========================================================================================
D        ``adv`` loads 0
D + 1    the depth-1 copies load the hold
D + 2    the depth-2 copies load the hold, so the SRAM controls for the next edge carry no read
D + 3    the exemplar port takes the loader's write, and ``hold_q`` and the top's local copies
         load the hold
D + 4    every array register holds, and the port reads the held step's address again
D + 5    the operand register loads the word of its own step
=======  ========================================================================================

The operand register therefore never captures the read data of a cycle without a read, and the result
does not depend on what the SRAM model drives when ``ce_in`` is low.

Each SRAM's clock pin is driven by a clock gate of its own in ``rme_sram``, whose enable is the
depth-2 clock enable ``ce_in`` itself and whose test enable is ``scan_en``. The gate latches ``ce_in``
while the clock is low, so the SRAM sees exactly the edges at which ``ce_in`` is high, which are the
only edges at which it reads or writes. On every other edge the SRAM gets no clock edge, and its read
data keeps what its last enabled edge gave it. No register captures read data on a cycle without a
read (above), so the gate changes no result.

The exemplar port holds the last word read from ``u_ebank`` in a 256-bit word register in
``rme_ereader``, tagged with its address and a valid bit. The port's arbitration is unchanged. A MAC
step's read and a loader write reach the reader in the same cycle as its inputs to the depth-2 port
registers, never together, and the tag and valid bit load on the edge at which those registers load. A
read whose address equals the valid tag is a hit. The port then issues no bank read, and at depth 3 a
256-bit select driven by a depth-3 hit flag takes the word register instead of the SRAM's read data,
ahead of the byte select. A read that misses issues the bank read as before, sets the tag to its
address and the valid bit, and loads the word register with the SRAM's read data on the edge after the
bank read. That edge always advances, since a read is issued only then (above), and the word register
loads on it in any case, so the word register always holds the tagged word once it is used. Every
loader write to ``u_ebank`` clears the valid bit, whatever its address, so the next read misses and
reaches the SRAM at least one edge after the write. The bank reset clears the valid bit, so the first
read after a reset always misses. A hit still takes its port cycle, so a hit never frees the port for
a loader write.

In ``rme_top``, ``ebank_ce`` and ``ebank_we`` are the port's logical read and write at depth 2, hit or
miss, and ``ebank_rd`` is the output of the select at depth 3. The clock enable of ``u_ebank`` is
high only for a read that misses or a write. The word register counts as the bank's output register,
so the bank read from which the operand latency of requirement 3 and section 5.1 counts is the port's
logical read. A hit has the same five edges as a miss. A MAC step reads one byte of a 32-byte word, so
about one read in 32 reaches the SRAM.

In the hold sequence above, the loader's write granted at D + 2 clears the valid bit, and the held
step's read at D + 4 misses and reads the SRAM again. With no write in the hold, the held step hits if
its word is the word of the step before it and misses otherwise. A held step issues no read at all, so
it never touches the tag.

5.3 Step descriptor
-------------------

The sequencer computes the whole step descriptor when it decides: the exemplar word and byte select,
the feeders' reads and chunk selects, the control bits and the slot releases. The descriptor travels
down an always-clocked pipeline from depth 0 to depth 2 beside ``adv`` and drives the SRAM ports at
depth 2. A held step is decided again at the next edge, so its descriptor is sent again. Exemplar row u
starts at word 24 x ((first + u) mod 10) of ``u_ebank``, and a feeder addresses word 84 x slot + w of its
SRAM.

5.4 Step kinds
--------------

The sequencer issues three kinds of step, as given in the following table.

=====  ============  ====================================================  ===============
Kind   Number        Control bits                                          Reads
=====  ============  ====================================================  ===============
MAC    4,608 a map   ``ctl_mac``, with ``ctl_first`` on the map's first    ``u_ebank``
                     step and ``ctl_load`` at v = 0
DRAIN  256 a map     ``ctl_drain`` to tile t in drain steps 32t to 32t +   none
                     31, so values leave in raster order
FILL   as needed     none                                                  none
=====  ============  ====================================================  ===============

Only MAC steps read ``u_ebank``, so DRAIN and FILL steps leave its port free. The search reads depend
only on the frame (section 4.2). A MAC step is ready unless it loads a slice that the slice-load rule of
section 4.3 does not yet allow. A ready MAC step is issued even when its frame's word is missing, and
the frame is then empty, because the missing word belongs to later slices while the step's own slice is
already in the tile. A MAC step that is not ready is replaced by a FILL step, which moves the feed on
and changes no accumulator.

After the last MAC step of a map, its drain starts as soon as the drain rule of section 6.3 allows,
and the map's position, track and flag are taken for the post-processor at that step. The 256 DRAIN
steps then follow one another, and the next map's MAC steps start after them. The flush is the 8
advancing steps that follow the last DRAIN step, since every DRAIN step restarts its count. During the
flush a FILL step advances even when its frame's word is missing, with an empty frame, and when there is
nothing else to do the sequencer issues the flush's FILL steps anyway. The last drained values therefore
leave the array without waiting for the next map's input, within the bound that section 5.7 checks.

5.5 Holds
---------

The sequencer holds the array (``adv`` = 0) for the following causes:

- the PAUSE bit is set,
- the loader requests a hold for an exemplar beat while the step due is a MAC step, which costs one held
  step a beat,
- a drain would start that the drain rule of section 6.3 does not yet allow,
- a FILL step is due at frame step 0 outside the flush, and its frame has room but its word is not yet
  written,
- there is nothing to do.

A loader request while a DRAIN or FILL step is due causes no hold, since the port is free in that step.
Requirement 3 asks for the array to hold when a needed search row has not arrived. No lane ever
multiplies without its slice, because a MAC step is issued only once its slice is in the tile. While
the slice is missing the sequencer issues FILL steps with ``ctl_mac`` = 0, which leave every accumulator
unchanged, and at the next frame step 0 the missing word holds the array. That hold reaches every lane
on the fourth edge, as any other.

5.6 Tile stages
---------------

Every tile input is first captured in a tile input register, and every tile output comes from a
register. The tile's stages are given in the following table.

=====  ===================================================================================
Stage  Registers
=====  ===================================================================================
T0     input registers (``hold_q`` on every edge, the rest as array registers)
T1     lane operand register, and each row's active slice register (load: active takes the
       next slice, else mac: shift one byte toward byte 0, else hold)
T2     product register (operand x slice byte j, 8 x 8 signed to 16 bits)
T3     accumulator (32 bits), which shifts along the chain on drain, and otherwise on mac
       loads (first ? 0 : acc) + sign-extended product
=====  ===================================================================================

``hold_q`` resets to 1, so the array holds during reset. The drain chain starts at lane 0 of row 0, runs
through lanes 1 to 15 of row 0 and then lanes 0 to 15 of row 1, and shifts in zeros at the tail. A DRAIN
step shifts at T3, and ``res_data`` and ``res_valid`` load from the chain head at that edge, so
``res_valid`` is a one-cycle pulse per value. Lanes and slice registers are clocked through
``rme_clock_gate``, whose enable comes from ``hold_q`` and the step kind. Each row has one gate for each
lane stage (operand, product and accumulator), shared by its 16 lanes, so every gated net stays within
the row's band. The row's accumulator gate clocks bits 15 to 0 of each accumulator. Bits 31 to 16 of
each lane have a gate of their own in the lane (``u_accum_high_gate``), on the free clock, enabled on an
accumulator edge of the row (the row's accumulator enable) only when the step drains, is the map's
first, or when bit 16 of the sum differs from bit 16 of the accumulator. On an accumulate the upper half
of (acc + sign-extended product) is the old upper half plus the carry out of bit 15 minus the product's
sign, so it changes by at most one, and a change of one always flips bit 16. The enable therefore opens
exactly on the accumulates that change the upper half. It takes one bit of the accumulator's own adder,
so its path to the gate is about half of the accumulate loop.

5.7 Assertions
--------------

The RTL carries the following assertions, all of them in simulation-only code:

- in the spine, every reset copy holds the same value, unknown values included (``a_reset_copies``), the
  depth-3 copies equal ``adv`` delayed by three edges, the tiles take the hold from the depth-2 copies,
  and at most one tile drains in a cycle,
- in the exemplar reader, the operand register only ever loads the word read for its own step, the
  clock enable of ``u_ebank`` is high exactly for a logical read that misses or a loader write
  (``a_bank_read``), a hit follows a bank read of the same address with no write and no reset since
  (``a_hit_tag``), and a hit gives the word that the bank holds at its address (``a_hit_data``, in
  ``rme_top``),
- in each lane, the upper half of the accumulator is clocked on every accumulate whose next value
  differs from it in bits 31 to 16 (``a_high_half``),
- in the exemplar reader and the feeders, a read is followed by an advancing edge, and a port never
  takes a read and a write in one cycle,
- in the sequencer, a slice load is issued only when the shadow allows it, a word is sent only with
  room, a third map starts its drain only with room in the record FIFO, and the feed is never behind the
  computation nor more than two maps ahead,
- in the sequencer, the 256th value of a map reaches the post-processor within 16 counted cycles after
  the decision of the map's last DRAIN step (``a_drain_tail``), where a cycle is not counted only if the
  array holds in it while PAUSE is set or the loader asks for an exemplar hold,
- at the ports, no beat is transferred on an edge at which the loader's reset copy is low
  (``a_feat_reset``), and ``m_res_tvalid`` is low in every cycle that follows one in which the
  post-processor's reset copy was low (``a_res_reset``),
- in the loader, a beat never lands on an occupied entry, ``s_feat_tready`` is high exactly while an
  entry is free once the loader is out of reset, a search write never meets a feeder read
  (``a_search_port``), and ``u_ebank`` never holds more than 10 rows,
- in the register file, no access is performed while the core's reset status is set
  (``a_access_reset``),
- in the tile, the chunk buffer never overflows, and the next slice is full whenever ``ctl_load``
  arrives,
- in the post-processor, maps arrive whole and in scale order, every interior peak has d > 0, no third
  map starts with the record FIFO full, and no record is pushed into a full FIFO.

Shift leaves the registers that these assertions read undefined (section 9.4), so every assertion is
off from the first ``clk`` edge with ``scan_en`` at 1 until the next core reset has acted, the cycles
between the shift and that reset included. Each unit takes this window from ``rme_shift_window``, a
simulation-only module, and the lanes, which have no reset of their own, take their tile's.

6. Post-processing
==================

6.1 Arithmetic
--------------

The post-processor uses exact integer arithmetic. The window table w[0..15], the influence a and the
penalty p are UQ0.16 (16-bit unsigned, value / 65,536), and rhu(x) = floor(x + 1/2). Every operand of rhu
below is a non-negative integer divided by 2^16, so rhu(x / 2^16) is (x + 2^15) >> 16.

- The window is W[i][j] = rhu(w[i] x w[j] / 2^16), and the window loss g[i][j] = a - rhu(a x W[i][j] / 2^16).
- The score is s[i][j] = R[i][j] - rhu(\|R[i][j]\| x g[i][j] / 2^16). The loss lowers the score whatever
  the sign of R.
- The peak is the first maximum of s in raster order (i, then j).
- The peak is refined on each axis from its neighbours s- and s+ on that axis, as in section 6.2.
- Scales 0 and 2 are penalized to P = S - rhu(\|S\| x (2^16 - p) / 2^16), where S is the peak score of the
  scale. Scale 1 keeps P = S.
- The highest P wins. A tie goes to scale 1, and then to the lower scale index.
- The record carries the winner's P, its scale and its refined row and column.

Since g never exceeds a, the score stays within [2R, R] for negative R and [0, R] for positive R. The
score therefore lies in [-149,815,296, 75,497,472], and P with p = 0 in [-299,630,592, 75,497,472], so
both fit in 32 bits. The products \|R\| x g and \|S\| x (2^16 - p) need 44 bits.

6.2 Peak refinement
-------------------

With n = s+ - s- and d = 2(2 s0 - s- - s+), the vertex of the parabola through the three scores lies n / d
cells from the peak, and 4n / d quarter cells. The offset q in quarter cells takes the sign of n, and its
magnitude is given in the following table, which rounds halves away from zero without a divider.

=====================  =====
Condition              \|q\|
=====================  =====
8\|n\| < d             0
d <= 8\|n\| < 3d       1
8\|n\| >= 3d           2
=====================  =====

The row position in quarter cells is 4i + q of the row axis, and the column position 4j + q of the
column axis. On an axis where the peak lies on the edge (index 0 or 15), q is 0 on that axis. Since the
peak is the first maximum, s- < s0 and s+ <= s0, so d > 0 at every peak with two neighbours and \|n\| <= d / 2,
which keeps \|q\| at 2 or less. For example s- = 0, s0 = 10 and s+ = 8 give n = 8 and d = 24, a vertex at
+1.33 quarter cells, and q = +1.

6.3 Configuration and drain
---------------------------

The post-processor loads its own copy of the window, influence and penalty with the first value of a
target's first map. A register write that the core has performed before that cycle applies to that
target, and a later one to the next target.

The post-processor gives the sequencer two signals. ``ready`` means that its pipeline can take a whole
map, because it has finished the last one (section 6.4). ``room`` means that its two-entry record FIFO
can take a record. A drain starts only when ``ready`` is high and, for a map at position 2 of its target,
``room`` is high as well. Only a third map pushes a record, and the maps at positions 0 and 1 only update
the running best, so they drain while records wait in a full FIFO.

6.4 Pipeline and widths
-----------------------

The post-processor takes at most one value a cycle, with any gaps. It has seven window stages, a peak
stage and three refinement stages that the row and column axes share. No stage holds a whole multiplier.
Each product is split into slices of at most six multiplier bits, with one stage for the partial
products and one for their sum. One line of scores is buffered to give the neighbours on the row axis.
It computes s at 33 bits and P at 34 bits and compares them at full width. The record carries P[31:0],
which equals P for every response that the array can produce (section 6.1). The window loss is computed
as g = floor((a x (2^16 - W) + 2^15 - 1) / 2^16). The score and the penalty share one unit, which computes
floor((y x k + 2^15 - 1) / 2^16) with k = 2^16 - m for y >= 0 and k = 2^16 + m for y < 0. For the score
y is R and m is g, and for the penalty y is S and m is 2^16 - p. Both forms equal those of section 6.1.
The penalty is applied after each map of scale 0 or 2, and a running best is kept, which scale 1
replaces when it is equal or higher and scale 2 only when it is higher.

The pipeline's stages are given in the following table.

========  ===========  ===================================================================
Unit      Stage        Content
========  ===========  ===================================================================
Window    1            raster index, window entries w[i] and w[j]
Window    2            partial products of w[i] x w[j]
Window    3            2^16 - W
Window    4            partial products of a x (2^16 - W)
Window    5            g, and the operand y and multiplier k of the score or penalty
Window    6            partial products of y x k
Window    7            sum and rounding, the score s or the penalized score P
Peak      1            first maximum and its neighbours
Fit       1 to 3       neighbours of one axis, then n and d, then the offset q
========  ===========  ===================================================================

The pipeline is busy, and ``ready`` low, from the first value of a map until the map is finished. With
the 256th value of a map taken at edge E, the map is finished at edge E + 12, and for a third map the
record enters the FIFO at that edge.

7. Throughput
=============

The map period is the interval in ``clk`` cycles between the last steps of two consecutive maps, where
the last step of a map is counted when its 256th drained value reaches the post-processor. The period of
the first map after a core reset is counted from edge R + 2 (Winkle-RME interface, section 6.2). The
longest period with 32 lanes and a continuous input stream is built up in the following table.

==================================================================  ======
Item                                                                Cycles
==================================================================  ======
Compute steps                                                       4,608
Wait for the first beat of row 15 of the next map (7 x 84 + 1),     589
with the 256-step drain inside it
Exemplar beats, one held MAC step each, in one map of three         144
Restart and pipeline fill                                           about 15
Longest map period                                                  about 5,360
==================================================================  ======

While map m computes, rows 0 to 4 of map m + 1 are written into the slots that phases 0 to 4 of map m
free, and rows 5 to 7 into the spare third slots of ``u_sbank5`` to ``u_sbank7``. Row 8 needs the slot of
row 8 of map m, which is read until the feed finishes phase 5 shortly before the map's last MAC step, so
rows 8 to 20 are written after it. Phase 0 needs the first words of rows 0 to 15, and the first beat of
row 15 arrives after the 7 x 84 beats of rows 8 to 14. The period target is 6,200 cycles, which leaves
13 % margin. The mean period is about 5,260, since the exemplar beats fall in one map of three.

At 1.125 GHz a period of 6,200 cycles lets 384 maps (128 tracks of three scales) finish in
384 x 6,200 x 0.889 ns = 2.12 ms, within the 2.5 ms budget of a 120 fps frame. The tile's trial synthesis
met the clock at 32 lanes by its own estimate, so the 16-lane option of the requirements is not built.

The testbench's sustained-workload run (``+test=workload``) streams at least three targets with no gaps
and no backpressure, and prints ``FIGURE map_period N``, the longest of six consecutive periods after the
first map, read from the MAP_PERIOD register. The measured figure comes from that run and is recorded
in runs/. The locked goal is ``bench_map_period`` at most 6,200.

8. Floorplan
============

8.1 Tile
--------

The tile is a rectangle of 1.5:1 at 58 % utilization. For a cell area A its width is
sqrt(1.5 x A / 0.58) and its height two thirds of that. The planned 92 x 61 um (5,612 um^2) holds
3,255 um^2 of cells, 0.12 um^2 per cell for 27,000 cells. The cell area and the final size come from the
first synthesis of ``rme_tile``, and the floorplan script derives the size from it.

All 119 ports lie on the south edge (R0), which is 92 um long. The input registers and the two slice
machines (chunk buffer, aligner and slice registers for each response row) run along that edge. Behind
them the lanes stand in two bands of 16, with lane j and byte j of its slice register in column j, so the
slice shift runs between neighbours. The tile routes on M1 to M6, and its supply pins are M6 straps.

8.2 Top
-------

The top is a rectangle of about 1.4:1 with a 40 x 40 um keep-out on the south edge, centred a third of
the way in from the west corner. East of the keep-out the die must hold the keep-out's east half (20 um),
a clearance c of 12 um, three tiles with two 12 um channels and a die margin m of 5 um. The centre is at
W / 3, so the east side is two thirds of W, and W = 1.5 x (20 + c + 3 x tile width + 2 x 12 + m). The
height is W / 1.4. The floorplan script computes these from the real tile size. The planned values for a
92 x 61 um tile are given in the following table.

=======================================  ==============================================
Quantity                                 Planned value
=======================================  ==============================================
Die width W                              1.5 x (20 + 12 + 300 + 5) = 505.5 um
Die height H                             505.5 / 1.4 = 361.1 um
Keep-out                                 x 148.5 to 188.5 um, y 0 to 40 um
``u_tile4`` to ``u_tile7`` (MX)          west edges at x = 44.5, 200.5, 304.5 and 408.5 um,
                                         y 5 to 66 um
``u_tile0`` to ``u_tile3`` (R0)          the same west edges, y 295.1 to 356.1 um
Spine between the rows                   y 66 to 295.1 um, 229.1 um tall
West strips                              x 5 to 44.5 um (39.5 um)
Gap between ``u_tile0`` and ``u_tile1``  x 136.5 to 200.5 um (64 um)
=======================================  ==============================================

The south row is mirrored (MX) so its ports face north, and the north row is placed R0 with its ports
facing south, so both rows face the spine. ``u_tile4`` and ``u_tile5`` stand 12 um from the keep-out. The
north row leaves the same gap above it, which holds the APB bridge next to the APB pins. The
post-processor and the register file sit at the east end of the spine by the result pins.

The plan put the loader in the west strips by the feature pins. Placement (run F2) showed its write data
and feeder addresses crossing up to 370 um of the die to the SRAM pins, 122 ps short of the period. The
loader therefore sits in the 20 um gap between the two search-SRAM pairs, around stage A, and the
feature inputs use their 506 ps to cross from the west edge, which the routed top meets (run R3).
At 15 um the corners of that gap with the gap between the SRAM rows overflowed at global routing. The sequencer sits 12 um east of the bank block, which
keeps its map tag and feeder controls short. The west strips hold only spine repeaters.

The bank block lies at the centre of the spine. The search SRAMs (33.25 x 84 um each, with all pins on one
long side) stand in two rows of four in facing pairs (MY and R0), with the feeder logic in the channels
between the pin edges, and ``u_ebank`` with the exemplar reader at the west end. The two rows stand
20 um apart and are 188 um tall together, which leaves 41 um of the spine for the feed buses and the
spine registers above and below them. The gap between the rows holds stage B of the two middle columns
and the repeaters of the wires that cross the bank block. At 10 um it overflowed at global routing
(run R3). The channel widths come from the top's floorplan run. The feed buses run east and west on M4 and M6 and
drop to the tile pins on M5 and M7.

Operand and advance stage A sits at the bank block and stage B by each pair of facing tiles. With the bank
block at x = 253 um, the farthest pair (``u_tile3`` and ``u_tile7``, centred at x = 454.5 um) is 201.5 um
away, and stage B reaches the farthest tile pin within half the spine height and half a tile width
(115 + 46 um). Both hops stay below the 250 um allowed for one cycle. The keep-out pushes ``u_tile5`` to
``u_tile7`` east, so ``u_tile7`` sets the spine hop.

8.3 Layers and power
--------------------

The top routes signals on M2 to M7. Its grid has rails on M1 and M2, straps on M5 and M7 at the tile's
5.4 um pitch and on M6 at 10.8 um, and a mesh of 2 um straps every 6 um for each rail on M8 and M9 over
the whole die, the keep-out included. Nothing else crosses the keep-out. The tiles' M6 supply pins meet
the M7 straps, and the SRAMs' M4 supply bars meet the M5 straps. The 3 % IR-drop limit is divided between
the levels, since their drops add. The tile gets 1 % (6.3 mV at 0.63 V) and the top 2 % (12.6 mV),
measured from feed points on M9 at the SoC's bump pitch. The requirements give no pitch, so the top's
sign-off run assumes bumps every 80 um for each rail in both directions, with the VSS sites half a pitch
off the VDD ones and a 16 um pad at each site, and feeds every M9 strap under a pad at points 2 um apart
(``scripts/bump_sources.py``). The tile is fed over its M6 supply pins. Each SRAM is modelled at 4 mW,
36 mW for the nine. The drops come from the sign-off run of each level, and they are estimates since
they rest on that SRAM model. The split holds the sum of the two levels' drops within 3 %, so each
level's own limit in its sign-off run is the check of it.

9. Clocks, resets and test
==========================

9.1 Clocks
----------

The clocks are given in the following table. The two clocks are asynchronous to each other.

=========  ==========  ==========  ======================================================
Clock      ``func``    ``shift``   Loads
=========  ==========  ==========  ======================================================
``clk``    889 ps      10 ns       every core register, the nine SRAMs, the eight tiles
``pclk``   5 ns        10 ns       the APB bridge and the ``irq`` register
=========  ==========  ==========  ======================================================

Timing is closed at SS, 0.63 V, 100 C, with 27 ps setup and 8 ps hold uncertainty and 5 % OCV. The SRAM
has only a typical view, so its clock-to-output of 218 ps carries a 10 % derate to 240 ps. The operand
path from the SRAM then has 889 - 27 - 240 = 622 ps, about 550 ps after OCV and the setup of the operand
register, for the byte select and the wire. Each spine hop is one cycle over at most about 250 um. The
accumulate loop is one 32-bit adder between two registers. LVT is the default flavour, and SLVT, at most
28 % of the cells at each level, is kept for the accumulate loop and the spine hops.

The core-domain skew is at most 100 ps, measured flat across the top and the tiles as the spread of the
late clock arrival over every register and SRAM clock pin (``scripts/clock_skew.tcl``). Each SRAM clock
pin is behind its own clock gate (section 5.2), so its arrival includes the gate's delay. Both trees are
built from leaf clusters of at most 32 registers in the tile and 24 at the top, within 20 um, and a
balanced trunk, after every clock gate is swapped for one of four times the RTL's drive, since the
smallest gate left its branch the latest of the tree. The tile's tree is built in its own run. The top's
tree is balanced for skew alone: a tree built to time the data paths hung whole gated branches of the
feeders up to 120 ps late. It balances each tile's clock pin by the largest insertion that the tile's
timing view gives, which put the tiles' registers about 40 ps ahead of the top's. The top's clock stage
then takes three steps, with a skew aim of 80 ps that leaves 20 ps of the 100 ps to routing and the
tiles' pins:

- Each tile pin gets delay cells (BUFx2, at most four) until the pin's arrival plus the tile's mean
  register latency (207.6 ps at SS, from the tile's final database with extracted parasitics) comes
  within 12 ps of the mean arrival of the top's registers.
- A clock gate whose latest register comes more than half the aim (40 ps) after that mean takes its
  clock from the input of the tree buffer that drives it, one tree level up.
- A copy of the leaf's driver goes on every leaf whose earliest sink comes more than the aim ahead of the
  latest register, in up to three rounds.

The slack and the SLVT share of each level come from its sign-off run. The port budgets leave the
following times inside the block.

====================  ========  ================  ===================================
Interface             Clock     Input or output   Time left inside the block
====================  ========  ================  ===================================
Feature stream        ``clk``   356 ps            889 - 356 - 27 = 506 ps
Result stream         ``clk``   445 ps            889 - 445 - 27 = 417 ps
APB and ``irq``       ``pclk``  2.25 ns           5,000 - 2,250 - 27 = 2,723 ps
====================  ========  ================  ===================================

9.2 Crossings
-------------

The only crossings between the clocks are the APB bridge and the levels that go with it. Each passes
through one ``rme_sync`` (two flip-flops, no reset), as listed in the following table. Address, data,
strobe and direction are held stable in ``pclk`` registers for the whole handshake, and read data is held
in core registers until the acknowledge falls, so these buses need no synchronizer.

=======================  ==============  ===============  =======================================
Signal                   From            To               Use
=======================  ==============  ===============  =======================================
``bus_req``              ``pclk``        ``clk``          request level of the handshake
``bus_ack``              ``clk``         ``pclk``         acknowledge level, qualifies read data
``core_reset_status``    ``clk``         ``pclk``         core in reset, stretched to 20 cycles
``irq_level``            ``clk``         ``pclk``         IRQ_EN and ERROR, into the ``irq`` register
``preset_n``             pin             ``clk``          the core ignores requests while it is low
=======================  ==============  ===============  =======================================

9.3 Resets
----------

Each raw reset goes only through ``rme_sync`` and is then used synchronously. Control registers reset.
Wide datapath registers (products, accumulators, slices, words) have no reset, since they never reach an
output before they are written. The register file's read data and error bit have no reset either. They
load on every access, so an access that the core performs just before a core reset acts is answered
with its own outcome.

The synchronized core reset drives only one stage of registered copies in the spine, and every core
register resets from the copy of its own unit, so each unit's reset net starts at a register of its
own. The copies are given in the following table. All of them load on the same edge, and synthesis keeps
them apart.

==========================  =====================================================================
Copy                        Registers reset by it
==========================  =====================================================================
Loader                      the loader, whose copy also gates ``s_feat_tready``
Bank block                  the feeders, the exemplar reader, the rotation, stage A and the
                            depth-1 to depth-3 advance copies at the bank block
Sequencer                   the sequencer
Post-processor              the post-processor, the register file and the result stage into the
                            post-processor
Tile pair (four)            the ``rst_n`` of the two facing tiles, stage B with its depth-2 and
                            depth-3 advance copies, and the feed and result stages of the pair
==========================  =====================================================================

With ``rst_n`` sampled low by the synchronizer at edge S, the synchronized reset falls at S + 1, the
copies at S + 2, and every core register resets at S + 3. The port timing that follows from this is
given in Winkle-RME interface, section 6.2, with the behaviour of each reset alone.

9.4 Scan
--------

Scan is full scan with every register replaced by a scan flip-flop. ASAP7's scan flip-flops have only an
inverted output, so the chains invert, and the flow replaces the flip-flops after the floorplan and
stitches them by placement. Each tile has two chains. Top chain k (0 to 7) runs from ``scan_in[k]``
through the two chains of ``u_tile<k>`` and then a top segment to ``scan_out[k]``, so every tile pin
keeps the net that the RTL gives it. Chain 8 holds the ``pclk`` domain. No chain ends on the first stage
of a synchronizer. Every register group with an enable has a clock gate with a test enable (lanes, the
accumulators' upper halves, slice registers, feeder words, the exemplar word register and post-processor
stages), and so has each SRAM's clock. In shift every register and every SRAM therefore gets every edge,
and the SRAMs read and write at the shifted ``ce_in``, ``we_in`` and addresses. In capture an SRAM is
clocked only when its ``ce_in`` is high, as in functional mode. Scan leaves the SRAMs' contents, the
exemplar tag, the word register and the ``pclk`` domain undefined, so functional operation after scan
starts with both resets. The core reset clears the tag's valid bit. The APB reset clears the bridge's
request, which shift can leave at 1 with the bridge idle, and the core never acts on such a request
(Winkle-RME interface, section 5.3), so an access would never end. The chain lengths come from the flow's
stitching step and are checked by the scan shift simulation.

10. Verification
================

The reference model (``model/rme_model.py``) computes the responses both in the array's step order and
in a direct form and checks them equal, applies the post-processing of section 6, parses a beat stream
with the rules of Winkle-RME interface, section 3, and packs the records. The fixed cases in tests/cases
carry hand-computed records that the generator checks against the model, and
``python3 model/rme_model.py records FILE`` prints the records of any beat file in the same format. The
testbench is written from this specification and compares every record with the model. Its runs are
listed in the following table.

=====================  =======================================================================
Run                    Content
=====================  =======================================================================
``+test=workload``     continuous stream of at least three targets, map period figure, and
                       loader writes deferred by feeder reads, seen at the port
``+test=gaps``         random input gaps, output backpressure, pauses, and exemplar writes
                       during compute
``+test=positions``    writes of PAUSE timed to the clk cycle across the MAC steps and drains
                       of nine maps, with the offsets and drain steps reached counted, and a
                       third drain held for room in the record FIFO
``+test=tail``         the input stopped after row 10 of every search map that follows a
                       drain until the map before has completed, with a stop inside row 15
                       of each map that moves its last drain step to another frame step
``+test=errors``       maps cut short by TLAST (an exemplar, a search map, a map one beat
                       short), a map one beat long, a missing TLAST followed by a map, wrong
                       kind, wrong track, missing maps, and a full exemplar ring behind a
                       phantom third map, with good targets between them
``+test=resets``       each reset alone in mid-traffic and during an access, a 4-cycle core
                       reset, beats offered during a core reset and in the first cycles after
                       it, an access in the first cycle after each reset, writes around
                       one-cycle core resets, and a map resumed after a core reset
``+test=config``       register writes during the third drain under pause and backpressure
``+test=extremes``     the fixed cases of tests/cases, a pause while the feed waits for its
                       row, and a train of pauses in every drain of a held map, timed so that
                       pauses hold all 256 drain steps, with targets added until they do
``+test=regs``         register access, strobes, read-only and unmapped addresses
``+test=shift``        a scan shift of 200 to 600 cycles at 10 ns in mid-traffic with the
                       design's assertions armed, then both resets and two targets, with no
                       claim on the ports from the first shift edge until the resets act
=====================  =======================================================================

The testbench reaches the design through its ports only, because the sign-off command also runs it on
netlists and on mutants. The lane check (``make lane-check``) repeats the workload run, the three gaps
runs and the extremes run with a checker bound into ``rme_top``, which reads the sequencer and every lane. It checks that every
lane's operand, product and accumulator registers keep their values from the fourth edge after each hold
decision until the array advances again, that every lane operand register loads the byte of its exemplar
read with the latency of section 5.1, and that every accumulator update is (first ? 0 : acc) + the
sign-extended product. It also checks that a decision taken while PAUSE is set holds (section 5.5), and
that no clock gate of a tile is enabled in reset (section 5.6). Winkle-RME own checks, section 5, gives
its rules and deliberate faults.
