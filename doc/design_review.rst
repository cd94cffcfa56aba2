========================
Winkle-RME design review
========================

1. Review
=========

The plan was reviewed against the requirements before design work began. The review worked concrete
cases through the plan and recomputed its budgets, and it reported only faults that it could show with a
failing case. No flow or simulation was run for it. The plan was then fixed, and the specification
carries each fix (R1 to R10).

The RTL changed the architecture in places: FILL steps and the flush after a drain, a chunk buffer of
12 chunks with its room and slice-load rules, phantom maps, exemplar reads on MAC steps only, empty
frames, release at the last read, and a two-entry loader buffer. These changes were reviewed in the same
way, which gave R11 to R14. The later registered reset copies and the drain rule by map position are
reflected in the fixes and covers of R7, R11 and R12.

Four later changes were reviewed in the same way, by a reviewer who had no part in them: the registered
reset copies, the write-word register beside the bank block, the loader's place next to the bank block,
and the framing of maps by TLAST or count (R15). That review gave R19, a fault that the reset copies did
not cause but that shows at core reset entry, and found the four changes themselves sound.

A second review of the plan worked four more cases through the design as built, which gave R15 to R18.
Each was first shown by a directed test, an assertion or both on the RTL as it stood. R15 failed and
was fixed in the loader, and it revises the framing that R5 chose. R16 to R18 passed as built, and
only their tests and the documents changed.

2. Findings
===========

The findings, their fixes and the tests or runs that cover them are listed in the following table. A
cover marked planned had not been run when the table was last revised, and a cover marked run passes.
The case generator and the model's self-check were run (``python3 model/gen_cases.py`` and
``python3 model/rme_model.py check``), and both pass. The eleven testbench runs that the top's design
description lists were run in the simulator on the RTL as built, and all eleven pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the SRAM controls taken from the depth-3 copy, the read before a stall is already issued
       when the hold is decided, and its data falls due at the held edge. A write there, a dropped
       ``ce_in`` or a repeated read gives every lane a wrong operand or starves the loader.
     - high
     - The SRAM controls come from a depth-2 copy. The port takes the exemplar write at D + 3, reads
       the held address again at D + 4, and the operand register loads the right word at D + 5.
     - RTL assertion that the operand register loads only the word read for its step (in the RTL).
       The three ``+test=gaps`` runs, with random input gaps, backpressure and pauses and with exemplar
       writes during compute, whose exemplar holds fall in each run at all 24 offsets of a MAC step
       in its frame and slice (run). ``+test=positions``, which times 166 writes of PAUSE to the
       clk cycle and counts pauses at 23 of the 24 offsets and at 16 of the 256 drain steps, and
       holds a third drain for room in the record FIFO (run). ``+test=extremes``, which holds each
       search map of its held targets back at row 15 until the map before has ended, so that the
       drain starts a known number of cycles after the release, and places a train of seven pauses
       timed to the clk cycle in every such drain. Its pauses hold all 256 drain steps in 45 maps,
       two targets more than its cases, and the run fails if any step is missed (run). A copy of
       the RTL whose drain went on under PAUSE failed that run and passed the other ten (run).
       Backpressure holds the array only before a third map's drain, and a missing word only at
       frame step 0, so neither has other positions. The sign-off command's gate simulation, which
       runs every testbench run on the synthesized and the final netlist with the kit's SRAM model,
       passed at both levels with the nine runs of run R6 and with all eleven runs of run R7 (run).
       It has not run the extremes run with its trains of pauses.
   * - R2
     - s- = 0, s0 = 10, s+ = 8 has its vertex at +1.33 quarter cells, but n = s- - s+ gave q = -1. A
       model written from the same text would agree with the RTL.
     - high
     - n = s+ - s-, with \|q\| from comparing 8\|n\| with d and 3d.
     - Fixed case refine in tests/cases, with hand-computed offsets at each threshold for both signs
       on both axes, checked against the model by the generator (run). Replayed by
       ``+test=extremes`` (run).
   * - R3
     - With p = 0.9745, S0 = -10,000 scaled to -9,745 and beat S1 = -9,800. The window likewise lifted
       a negative edge value above a negative centre.
     - medium
     - The loss is subtracted as a share of the magnitude, s = R - rhu(\|R\| g / 2^16) and
       P = S - rhu(\|S\| (2^16 - p) / 2^16), so it always lowers the score.
     - Fixed case negative in tests/cases and the generator's score and penalty cases for both signs
       (run). Replayed by ``+test=extremes`` (run).
   * - R4
     - One record per target gave one interval for six maps, and the first map timed from its first
       beat took about 6,284 cycles.
     - medium
     - The period runs between the last steps of consecutive maps, from the MAP_PERIOD register, as
       the longest of six after the first map.
     - ``+test=workload`` and its ``FIGURE map_period`` line, with the record-interval check at the
       port as a testbench assertion (run).
   * - R5
     - Scale 0 without TLAST made the loader skip to the next TLAST and lose scale 1, and every later map
       mismatched. Restarting on the next exemplar deadlocked on ring slots.
     - high
     - Maps are framed by beat count, TLAST is only checked, a flagged map is consumed and handed on as
       complete, and a kind-3 map always opens a new target. Framing by count was replaced in R15.
     - ``+test=errors`` with each error followed by good targets (run). The model's stream rules are
       checked by its self-check (run).
   * - R6
     - After an odd number of accesses a core reset alone made the toggle handshake replay the last
       access, an APB reset alone repeated the last write, and a 4-cycle core reset could pass unseen by
       ``pclk``.
     - high
     - Four-phase level handshake with the reset state as idle, requests ignored while APB is in
       reset, and the core's reset status stretched and synchronized into the bridge.
     - ``+test=resets`` with each reset alone in mid-traffic and during an access, a 4-cycle core
       reset, and an access in the first cycle after each reset (run).
   * - R7
     - A pause or backpressure during a third drain let the next target latch a new penalty before the
       old target's scale choice ran.
     - medium
     - The post-processor copies the configuration when a target's first drain starts.
     - ``+test=config`` with writes during the third drain under pause and backpressure (run). It
       passes since only the drain of a target's third map waits for room in the record FIFO.
   * - R8
     - At 16 lanes the first pass's sums had to leave in half rows before the second pass, and the
       drain time was not counted.
     - medium
     - Each lane keeps one accumulator per pass, and one raster drain runs at the end of the map.
     - The testbench runs at ``LANES`` = 16, only if trial synthesis sets it. None at 32 lanes.
   * - R9
     - At W = 500 um with the keep-out centred at W / 3, the east side left 13 um for the 12 um clearance
       and the die margin.
     - medium
     - W = 1.5 x (20 + c + 300 + m) with c = 12 um and m = 5 um, derived from the real tile size.
     - The floorplan check on both placed levels, in CI and on the final layouts in ``make signoff``,
       which measures the die width against the formula, the keep-out centre at W / 3, the 12 um
       clearances and channels and the aspect ratio, and fails on a flipped tile and a cell in the
       keep-out (run).
   * - R10
     - Two spine stages on the feed and result paths added about 1,580 flip-flops and 1,600 bit-hops
       of repeaters, putting the top near 17,500 to 19,000 cells.
     - medium
     - One spine stage on the feed and result paths, and a line for the spine's repeaters in the
       unit table.
     - Cell count per unit at the first synthesis and after placement, in the run record "Lane count
       and first cell counts".
   * - R11
     - ``s_feat_tready`` was taken from the loader's entry flags (not both pending), which reset to 0,
       so it was high during a core reset. Beats offered during the reset or in the first two edges
       after ``rst_n`` rises were lost, and every later map was framed wrongly.
     - high
     - Fixed in the RTL. ``s_feat_tready`` is the loader's free-entry register ANDed with the
       loader's registered reset copy, so it is low from one edge before the loader resets until the
       loader has left reset.
     - ``+test=resets`` with beats offered during a core reset and in the first cycles after it, which
       checks that no beat and no record is transferred while the core is in reset (run). RTL
       assertions ``a_feat_reset`` and ``a_res_reset`` (in the RTL).
   * - R12
     - The last DRAIN step of a map fell at frame step 7 and the next map lacked word 0 of row 15. The
       FILL steps that carry the last drained values out of the array then held at the next frame
       start, so the values waited for the next map's input, about 309 cycles in the continuous
       workload and without bound if the input stalls.
     - medium
     - Fixed in the RTL. In the flush, the 8 advancing steps after a map's last DRAIN step, a FILL
       step whose word is missing advances with an empty frame.
     - RTL assertion ``a_drain_tail``, which checks the bound of Winkle-RME specification, section
       5.7, on the time from the last DRAIN step to the 256th value (in the RTL). The three
       ``+test=gaps`` runs, whose input stops include some of 50 to 600 cycles (run). ``+test=tail``,
       which stops the input after row 10 of each of eight search maps that follow a drain, two of
       them at scale 0, until the map before has completed without further input, with its record
       where it has one. Each map is first starved inside row 15, which puts its last DRAIN step at
       frame steps 0, 1, 2, 3, 5, 6 and 7 (run). Frame step 4 was not reached. The run fails on a
       copy of the RTL with the fix undone, which the other runs pass (run).
   * - R13
     - The specification and the interface still stated superseded rules: 8 chunks a row, an exemplar
       hold on every beat, ``s_feat_tready`` low while a slot is busy, an exemplar read on every step,
       and slots freed at the end of a phase rather than at the last feeder read.
     - medium
     - Fixed by this revision of the specification and the interface, which state the rules as built.
     - The testbench, written from the revised documents.
   * - R14
     - The account of the top's size was incomplete. The post-processor's 2,391 cells and the
       sequencer's, register file's and bridge's 1,346 cells over plan were not explained, and the
       trial synthesis has no placement repeaters.
     - low
     - A per-unit breakdown, with the multipliers and configuration copies listed, recounted after
       placement.
     - Per-unit cell counts of the first synthesis and after placement, with the reasons for each
       excess, in the run record "Lane count and first cell counts".
   * - R15
     - A core reset 1,000 beats into a scale-0 map, after which the source sent the other 764 beats,
       made the loader frame them with the first 1,000 beats of the next target as one map. Every
       later map then started 764 beats off, and one lost beat shifted the stream by one for good.
     - high
     - Fixed in the RTL. A map ends at its TLAST or at its count. A map cut short by TLAST is flagged,
       the rest of its row counts as written, and its other rows take their slots as phantom rows.
       A map that reaches its count without TLAST is flagged, and the beats up to the next TLAST are
       dropped. R5 framed by count because a map cut short left its rows untaken and the rings out of
       step. Phantom rows now keep the rings and the sequencer in step, so TLAST can frame again, and
       R5's case costs the map after the one without TLAST instead of every later map.
     - ``+test=errors`` with an exemplar and a search map cut short, a map one beat short, a map one
       beat long and a missing TLAST followed by a map, and ``+test=resets`` with the 1,000 + 764
       case, each followed by good targets checked bit-exact (run). Both runs fail on the former
       loader (run). The model's self-check, which fails on the former framing (run).
   * - R16
     - A target cut short was thought never to free its exemplar slots. Exemplar A fills slots 0 to
       5, its scale-2 map is missing, and exemplar B follows scale 1, so B's row 4 needs the slot
       that only phase 0 of A's third map frees.
     - high
     - None needed. The phantom scale-2 map that B's exemplar causes is computed like any map, and
       its phases release A's slots. The specification now states it.
     - ``+test=errors``, in which beat 98 of B waits 936 cycles with ten exemplar slots of ten in use,
       and B's record is bit-exact (run).
   * - R17
     - After a core reset of one cycle, a write whose request rose while the core's reset status was
       still set might be performed by the core and still answer PSLVERR.
     - high
     - None needed. The core acts only on a request that it has seen low while its reset status was
       clear. An assertion now checks that no access is performed while the status is set.
     - ``+test=resets`` with 14 one-cycle core resets at varying ``pclk`` phases, and a write posted
       from 8 ns to 3.5 ns before ten of them, so that its request rises after the reset has acted
       but before the bridge sees the reset status, and 18 ns to 30 ns after the other four. 11
       answered PSLVERR and left the register unchanged, and 3 answered OKAY and changed it (run).
       A probe in a trial copy of the testbench saw all ten of those requests reach the core while
       the status was set. A register file that arms on a low request alone fails at the first
       write (run). Assertion ``a_access_reset`` (in the RTL).
   * - R18
     - No rule decided between a loader write and a feeder read on a search SRAM's single port.
     - medium
     - None needed. The feeder's read wins, the beat waits in its entry, ``s_feat_tready`` falls when
       both entries are pending, and the stream position counts a beat at its grant. The
       specification and the interface state the priority.
     - Assertion ``a_search_port`` (in the RTL). ``+test=workload`` counts at the port the cycles in
       which a search beat from inside a row waits at the head of a full buffer, which only a
       feeder read can cause. It saw 2,725, each a fall of ``s_feat_tready``, with every record
       bit-exact (run). ``+test=extremes`` sees none while PAUSE holds the array (run).
   * - R19
     - An unmapped APB read whose access the core performed one or two cycles before a core reset
       acted ended with PSLVERR low. The reset cleared the register file's error bit on the same edge
       that raised the reset status, and the bridge, which still saw the status low, completed the
       access with the cleared bit.
     - low
     - Fixed in the RTL. The error bit has no reset and loads only on an access, as the read data does,
       so the bridge always takes the outcome of the access that the core performed.
     - ``+test=resets`` with thirteen unmapped reads, each followed 8 to 20 clk cycles after PSEL by a
       core reset, all of which must end with PSLVERR (run). The run fails on the former register file
       at a lag of 13 cycles (run).

The review of the changes found the following sound:

- FILL steps and the 8 flush steps, whose count suffices,
- the 12-chunk buffer with the room rule and LOAD_LEAD = 5, since the tile's bound reduces exactly to the
  room rule and 5 is the least lead for the second row's chunks,
- phantom maps, which leave no circular wait,
- the map period counted at the 256th value,
- exemplar reads on MAC steps only, and empty frames,
- the release points,
- the two-entry loader buffer, and the descriptor queue of four with at most three in use,
- the worst slot occupancy, ``u_ebank`` with 10 slots of 10 in use during phases 0 and 1 of a target's
  third map.

The review of the later changes worked, among other cases, every unit's view of reset entry and exit
through the registered copies, grant-to-write ordering and slot reuse through the write-word register,
the feature inputs' budget to the loader beside the bank block (+67 ps setup at SS on the routed top),
and TLAST on a map's first beat and on the last beat of a row, exemplars cut short, a map cut short with
the descriptor queue full, a drop across a core reset and back-to-back framing errors. It found these
sound, with the rings, the descriptor queue and the stream position in step at every map boundary.

3. Power changes of release 1.1
===============================

The power changes of release 1.1 (run P1) were written into the specification first: a clock gate on
each SRAM's clock, the exemplar port's word register, a gate for the upper half of each lane's
accumulator, and feed registers that load only with valid. A reviewer who had no part in them, given
only the requirements and the changed specification, worked the cases of the following table through
them. The table gives each finding, its fix and what covers it. R20 was shown against the text, not
against the RTL, in which a held step issues no read and so never sets the tag.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - Step s, the first of word w + 1, is held by PAUSE. If a held descriptor set the tag, the
       SRAM would get no edge for it, step s would later hit on tag w + 1 and steps s to s + 31 would
       take bytes of word w. The text also said that a hold with no write repeats the read as a hit,
       which is wrong at a word boundary.
     - high
     - The text now says that a held step issues no read and never touches the tag, that the tag loads
       only with the bank read that it names, and that the word register loads on the edge after every
       bank read, so the register always holds the tagged word.
     - Assertions ``a_hit_tag`` and ``a_hit_data`` in every bench and lane-check run, the pause
       trains of ``+test=positions`` and ``+test=extremes``, and the records bit-exact with the model
       (run P2).
   * - R21
     - A write granted on the edge of a miss could set the valid bit again over the word before the
       write, if the tag loaded with the data.
     - high
     - The tag, valid bit and port registers load on one edge, a write clears the valid bit on its
       grant edge, and a read and a write never share a port cycle.
     - ``a_hit_tag``, which fails on a copy of the reader whose writes do not clear the valid bit
       (7,195 failures over five lane-check runs). ``a_hit_data``, which compares every hit with a copy
       of the bank built from its writes and fails on a copy whose word register loads on hits (1,729
       failures).
   * - R22
     - The lane check compares each lane operand with the byte of ``ebank_rd``, which on a hit is the
       word register itself, so it cannot see a stale word.
     - medium
     - ``a_hit_data`` in the top's RTL (simulation only) checks the word register against the bank's
       contents. The lane check is locked and is not changed.
     - As R21. Listed as a weakness of the lane check in run P2.
   * - R23
     - Requirement 3 counts the operand latency from the bank read, and a hit has no bank read.
     - medium
     - The word register counts as the bank's output register, so the latency counts from the port's
       logical read, five edges, hit or miss.
     - Lane check, which counts operand loads from ``ebank_ce`` (run P2).
   * - R24
     - The text did not say whether ``ebank_ce``, ``ebank_we`` and ``ebank_rd`` are the logical port
       or the SRAM's pins, which now differ.
     - medium
     - They are the logical port, and the SRAM's clock enable is high only for a miss or a write.
     - ``a_bank_read``.
   * - R25
     - The upper-half gate's enable sits beside the accumulate loop, and no budget covered it. The
       reviewer proposed bit 16 of the sum against bit 16 of the accumulator, which needs no second
       carry chain.
     - medium
     - Adopted. A first build with a 16-bit carry of its own in each lane grew the tile's cells by
       2 %, and its outline to 5,522.6 um2 against the goal of 5,500 (run P2). The form with bit 16
       needs no second adder (5,407 um2), and routed clean once the tile's routing adjustment went from
       0.15 to 0.10, since one gcell edge over the slice machines was one track short at 0.15. The
       gating checks of the sign-off timing cover the gate's setup.
     - Tile sign-off slack (gating), ``a_high_half`` (run P2 and the release run).
   * - R26
     - The power logic cannot be seen at the ports. A gate tied open, a valid bit stuck at 0 or an
       upper-half enable tied to the row's enable changes no result, so such mutants survive.
     - medium
     - No change. Such mutants only cost power, and the power goal is the check of them.
     - The sign-off mutant runs of the release run, whose survivors are listed there.
   * - R27
     - A hit still takes its port cycle, though the text said that the port is free when no read is
       issued.
     - low
     - The text now says that the port's arbitration is unchanged and a hit takes its cycle.
     - ``a_port_single``.
   * - R28
     - The operand path budget and the unit table did not show the word register.
     - low
     - The top's cell count and slack come from run P2 and the release run.
     - Run P2.
   * - R29
     - After a write edge the SRAM's read data is the word's old contents, not the last word read.
     - low
     - The text says that the read data keeps what the last enabled edge gave.
     - None needed, since no register captures read data without a read.
   * - R30
     - In shift the SRAM gates pass every edge, and the SRAMs read and write at shifted controls. The
       state after scan was not given.
     - low
     - Kept as before the gates, since each gate's test enable is ``scan_en`` as every other gate's.
       Functional operation after scan starts with both resets. The core reset clears the valid bit,
       and the APB reset clears the bridge's request, which shift can leave at 1.
     - Scan shift simulation through every chain (release run).
   * - R31
     - The lane check's rule that no tile clock gate is enabled in reset does not list the new upper-half
       gates.
     - low
     - No change to the locked lane check. Each upper-half enable is ANDed with the row's accumulator
       enable, which is low in reset since ``hold_q`` resets to 1.
     - Listed as a weakness in run P2.

The review also worked the following cases and found them sound: the hold sequence of section 5.2
with a gated SRAM clock and a hit, a miss or a write at D + 3, a write in a held cycle to the tagged
word and to another word, a write just before and just after a read of the same word, exemplar rows
taken again without a write, a core reset in mid-traffic and the first access after it, scan capture
through a gated SRAM clock, every carry and borrow case of the upper half (for example 0x0000FFFF + 1,
0x00010000 - 1 and 0xFFFFFFFF + 1), the first step after a drain, and the latency tables of section
5.1.
