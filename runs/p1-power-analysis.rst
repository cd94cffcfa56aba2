===========================================
Run P1: where the power goes in release 1.0.1
===========================================

Run P1 reads the power tables that the sign-off run of release 1.0.1 (run R10,
commit ca937a3, a clean rebuild) left for each level, and splits them by kind,
by unit and by register group. Nothing was simulated again. The tables below
were printed by ``make power-breakdown`` (``scripts/power_breakdown.py``) from
R10's ``power/instances.tsv``, routed netlist and workload activity. The script
stops with a failure on a line of the activity table that it cannot read, and
was seen to do so on a copy with one line garbled.

A cell's kind is clock (clock gates, and every buffer and inverter on the
clock network traced from ``clk`` and ``pclk``), sequential, combinational or
macro. A register group is one register of the RTL over all its bits and
copies. The logic in front of a register group counts with it, as found by a
search back from its inputs. Clocked is the share of cycles with an edge at the
group's clock pins, and loads is the share of those edges that change the
output, both from the workload's toggle rates.

1. Tile
=======

``rme_tile`` draws 11.71 mW, split by kind as shown in the following table.

=============  ========  =========  =======  ======  ======
Kind           Internal  Switching  Leakage  Total   Share
=============  ========  =========  =======  ======  ======
Clock          0.654     1.112      0.001    1.767   15.1 %
Sequential     4.153     0.882      0.004    5.038   43.0 %
Combinational  1.839     3.060      0.007    4.905   41.9 %
All            6.646     5.053      0.012    11.711  100 %
=============  ========  =========  =======  ======  ======

The lanes take 60 % of it. The largest register groups are given in the
following table (mW).

=========================  =====  ==========  =============  =====  =======  =====
Group                      Total  Sequential  Combinational  Flops  Clocked  Loads
=========================  =====  ==========  =============  =====  =======  =====
Lane products              3.278  1.140       2.138          512    85.0 %   48.6 %
Lane accumulators          2.955  1.535       1.421          1,024  85.0 %   20.3 %
Clock tree                 1.693
Active slice registers     1.254  0.761       0.493          336    84.5 %   46.0 %
Chunk buffer entries       1.054  0.574       0.480          1,536  16.7 %   34.0 %
Lane operand registers     0.672  0.598       0.074          256    84.5 %   50.0 %
Next slice registers       0.312  0.127       0.186          336    14.1 %   49.9 %
Feed data input register   0.213  0.162       0.051          64     89.6 %   50.0 %
=========================  =====  ==========  =============  =====  =======  =====

The accumulators are the only large group whose registers are clocked far
more often than they change. Their low bits toggle on about 40 % of cycles,
but bits 16 to 31 toggle on 1 to 3.5 % of cycles, against 85 % clocked: the
upper half changes only on a carry or borrow out of bit 15. The 512 upper-half
flops hold about half of the group's 1.5 mW of sequential power, almost all of
it clock-pin power on edges that load the same value. Products, slice
registers and operands load a new value on about half of their edges, as
their data is a new byte a step. The slice's chunk buffer and next slice
register are already gated to 14 to 17 % of cycles.

2. Top
======

The top's 178.38 mW is the top's own cells and SRAMs (48.69 mW in its power
table), eight times the tile's 11.71 mW (93.68 mW), and the 4 mW that the
limits add for each of the nine SRAMs (36 mW). The top's own part is split by
kind as given in the following table.

=============  ========  =========  =======  ======  ======
Kind           Internal  Switching  Leakage  Total   Share
=============  ========  =========  =======  ======  ======
Clock          1.168     1.684      0.002    2.854   5.9 %
Sequential     3.946     0.306      0.004    4.255   8.7 %
Combinational  4.791     8.017      0.115    12.923  26.5 %
Macro          27.276    0.225      1.160    28.662  58.9 %
All            37.181    10.232     1.280    48.693  100 %
=============  ========  =========  =======  ======  ======

The nine SRAMs take 28.7 mW, 3.19 mW each, of which 3.03 mW is internal
power on the clock pin. The SRAM's view charges every clock edge, with
``ce_in`` high or low, and every SRAM is clocked on every cycle. The
workload's activity gives the share of cycles on which each SRAM's
``ce_in`` is high, as shown in the following table.

==================  ====================  ===============
SRAM                ``ce_in`` high        ``we_in`` high
==================  ====================  ===============
``u_ebank``         85.3 % of cycles      0.9 %
``u_sbank0`` to 4   23.1 %                4.6 %
``u_sbank5`` to 7   21.6 %                3.1 %
==================  ====================  ===============

A search SRAM therefore spends about 77 % of its clock power on edges at
which it neither reads nor writes, about 18.7 mW over the eight. The exemplar
SRAM is enabled on 85 % of cycles, but a MAC step reads one byte of a 256-bit
word, and 32 steps in a row read the same word, so about 31 of its 32 reads
return the word it has just given.

The largest groups of the top's own logic are given in the following table
(mW).

==============================  =====  ==========  =============  =====  =======  =====
Group                           Total  Sequential  Combinational  Flops  Clocked  Loads
==============================  =====  ==========  =============  =====  =======  =====
Spine feed registers            5.599  1.032       4.567          512    89.6 %   50.0 %
Clock tree                      2.764
Loader entry data, first entry  1.136  0.112       1.024          256    16.6 %   50.0 %
Write word register             0.405  0.199       0.206          256    33.2 %   50.0 %
Feeder word registers (8)       1.141  1.014       0.127          2,048  18.5 %   50.0 %
Loader, all else                0.618
Sequencer                       0.601
==============================  =====  ==========  =============  =====  =======  =====

The spine's feed registers and the chunk selects and repeaters in front of
them carry 64 bits to each tile pair on every advancing cycle, and their
loads follow the search data. The feeder words, the loader entries and the
write word are already gated.

3. Choice
=========

From these tables the changes are, in order of size:

1. A clock gate on each SRAM's clock, enabled by its ``ce_in``. The estimate is
   about 18.7 mW at the eight search SRAMs and 0.5 mW at the exemplar SRAM,
   all of it from the view's clock-pin energy.
2. A word register at the exemplar port, so that the exemplar SRAM is enabled
   for about one read in 32. The estimate is a further 2.5 mW, less the
   register's own power, again from the view's clock-pin energy.
3. A gate for the upper half of each lane's accumulator, enabled only when the
   step can change it. The estimate is about 0.7 mW a tile, 5.6 mW at the top.

The tile's goal asks for 0.61 mW, and only the third change comes near it.
The spine's feed registers are the next largest group. They load on every
advancing edge, but a tile uses the chunk only with valid, and the tile's
feed inputs toggle on about 0.45 of cycles a bit while valid is high on 74 %.
A fourth change therefore loads them only with valid, so that the feed bus and
the tiles' input and chunk-buffer logic hold through empty frame steps. The
clock trees are left as they are.
