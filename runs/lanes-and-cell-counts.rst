==========================================
Lane count and first cell counts
==========================================

The first synthesis of each level (run F1, RTL of commit 621f757, slow corner,
LVT with RVT and SLVT offered, same polarity, registers kept) gave the counts
below. Buffers and ties are included.

Tile
====

The tile's count by unit is taken from the hierarchy-kept synthesis and, for the
placed figures, from the units report after detailed placement.

=====================  ===============  ==============
Unit                   Synthesis        Placed
=====================  ===============  ==============
32 lanes               12,094           12,094
2 slice machines       7,475            7,401
Input, result, step    261              117
Repair buffers                          939
Taps and end caps                       748
Total                  19,955           21,421
=====================  ===============  ==============

Choice of LANES
===============

LANES is set to 32. At 32 lanes the tile synthesizes to 19,955 cells. At 16
lanes each lane would keep a second 32-bit accumulator and the tile would keep
one slice machine for the pass in progress, which gives about 6,050 cells of
lanes, 1,600 of second accumulators and their select, 3,790 of slice machine
and 260 of edge logic, about 11,700 cells. 32 lanes are nearer the planned
27,000 cells (7,000 under against 15,300 under) and keep the map period target
at 6,200 cycles. The RTL builds only LANES = 32.

The tile is about a quarter under the plan because ASAP7's multiplier and adder
cells are larger than the plan assumed, not because function was left out: the
lanes, slice machines and drain are complete.

Top
===

The top's count by unit is from the hierarchy-kept synthesis of run F1, with the
placed count of the same units.

==================  ==============  =========  =========
Unit                Plan            Synthesis  Placed
==================  ==============  =========  =========
Loader              1,000           2,041      1,962
Exemplar reader     600             264        263
Feeders             5,200           4,080      3,988
Rotation            with feeders    2,007      flattened
Spine               2,500           1,852      928
Post-processor      5,000           7,312      7,284
Sequencer           1,700           1,554      1,524
Register file       with sequencer  1,241      1,183
APB bridge          with sequencer  240        219
Repair buffers                                 8,262
Taps and end caps                              18,370
==================  ==============  =========  =========

The top is about 20,200 cells at synthesis against 16,000 planned. The
difference is in four units:

* loader: two 256-bit input entries and their read multiplexer (about 1,150
  cells), needed to take one beat per cycle with TREADY from a register;
* feeders and rotation: the 2,048 word flops have only an inverted output in the
  kit, so same-polarity synthesis adds about 650 inverters, and the 7:1
  rotation is about 4 cells a bit;
* post-processor: three multiplications at one value per cycle (w x w, a x W,
  \|R\| x g, with the penalty sharing the last), a 528-flop line buffer, a
  288-flop configuration copy, and an inverter on every flop as above;
* register file and bridge: 18 configuration registers with byte clock gates
  and the handshake, which the plan counted under the sequencer.

After placement the top carries 8,262 repair buffers, most of them repeaters on
the spine's die-wide nets (R10 estimated about 1,600 bit-hops), and 18,370 taps
and end caps.
