======================================================
R3: the top routed and streamed, and its sign-off runs
======================================================

Run R3 took ``rme_top`` from the RTL of commit 50f05a3 (the frozen RTL) through its clock tree,
routing, fill, extraction and the merged GDS with the eight tiles of run R2
and the nine SRAMs, at 8 threads, and ran the whole sign-off on it. Each
layout stage took between 1 and 3 minutes. The run went through four layouts,
each fixing what the sign-off command or an own check found on the one before.

Clock tree
==========

The first tree put the top's registers between 608 and 712 ps at SS and the
tiles' registers between 568 and 657 ps, which is 144 ps of core-domain skew.
Three causes were found in the tree's arrival report:

* the RTL's ICGx1 clock gates made every gated branch the latest of the tree,
  and ICGx4 gates before the tree cut that spread from 91 to about 70 ps,
* the tree balanced each tile's clock pin by the largest insertion that the
  tile's view gives, so the tiles' registers came about 40 ps early, and delay
  cells on each tile pin now bring the pin's arrival plus the tile's mean
  latency (187 ps) to the top registers' mean,
* a few leaves, at stage B of column 0, the reset copies and the exemplar
  reader, stayed more than 90 ps ahead of the latest register, and one delay
  cell after each such leaf's driver moves them up.

The own script ``scripts/clock_skew.tcl`` measured the final layout of commit
feb402c flat, in OpenSTA with both levels' extracted parasitics (``make
clock-skew``, run again with the scripts of commit 7764a29, with the same
figures). The arrival ranges and the global skew are given in the following
table.

==========  ===========  ===========  ===========  =========
Corner      Top (ps)     SRAMs (ps)   Tiles (ps)   Skew (ps)
==========  ===========  ===========  ===========  =========
SS          488.9-562.9  508.3-533.4  507.7-561.5  74.0
TT          368.7-427.6  380.9-401.4  377.8-416.7  58.9
FF          298.1-350.2  307.9-325.4  302.7-334.4  52.0
==========  ===========  ===========  ===========  =========

Routing
=======

Global routing overflowed in the 10 um gap between the two SRAM rows, where
the repeaters of the wires that cross the bank block sit: 31 gcell edges at
the stock adjustment of 0.20. Widening the gap to 20 um moved more cells into
it (57 edges). An adjustment of 0.05 left 3 edges, which the detailed router
cleared in its sixth pass; a later layout left 8 at the corners of the gap
between the search pairs, which went to 1 when that gap grew from 15 to 20 um.
The top now allows 5 edges over capacity at global routing. Detailed routing
ends with no violation in about a minute.

repair_design on the routed estimate did not finish its first pass in over
ten minutes, with or without violations, so the route stage now buffers each
net over an electrical limit at its driver. One net needed it
(``u_tile6/res_valid``, 377 ps of slew against 320).

Findings of the whole runs
==========================

The first whole run (on commit 8f22c66) and the second (on commit bc2da32)
found the following, each fixed before the next layout:

=========================  =========================================================================
Check                      Finding and fix
=========================  =========================================================================
structure                  ``apb_penable`` and ``apb_pprot`` unread: listed with their reason
equiv, rtl                 each tile's ``scan_in[0]`` tied to a top scan segment, not to ``scan_in[k]``
                           as in the RTL: the segments now follow their tile
lvs                        the four mirrored tiles placed off the die in the GDS, flipped about the
                           DEF's point: the GDS merge now moves every flipped block onto its place
crossings                  the APB handshake and its held buses unlisted: three entries
slack                      ``scan_in[7]`` 327 ps late into the first flop of a chain in the functional
                           mode: scan inputs are false paths there
ir                         11.06 % on VDD from single points at 80 um bump sites, on 1.6 um M8 and
                           M9 straps every 40 um: 2 um straps every 8 um, fed under 16 um pads
structure (second run)     ``scan_out[0]`` to ``scan_out[7]`` with two drivers, as the tile's old scan
                           net kept the port's name: the stitching renames it
=========================  =========================================================================

An independent review of the later changes found one more fault at the APB
port (R19 in the design review), fixed in the register file.

Flat timing
===========

``scripts/flat_timing.tcl`` linked the final netlists of both levels of commit
feb402c in OpenSTA, read the top's SPEF and the tile's SPEF under each
``u_tileN``, and timed the functional mode one corner a session (``make
flat-timing``, with the scripts of commit 7764a29). Every group passed. The
worst slacks are given in the following table, in ps.

==========  ========  =======  ========  =======
Group       SS setup  SS hold  FF setup  FF hold
==========  ========  =======  ========  =======
all         +14.3     +29.4    +209.7    +12.6
broadcast   +149.8    +206.9   +484.5    +94.2
stall       +250.4    +246.5   +566.3    +116.2
result      +296.5    +103.9   +593.6    +41.7
inside      +23.2     +32.9    +417.7    +12.6
==========  ========  =======  ========  =======

The worst hold at FF lies inside a tile, as in the tile's own run (+11.9 ps).
With ``FLAT_BREAK=clock`` the skew check failed at 297.5 ps on the tile, as it
must.

Last whole run
==============

The last whole run, ``signoff run signoff/rme_top.toml -j 4 --record`` on
commit feb402c, had not ended when this record was written, after 110
minutes: its DRC was on window 308 of the die's windows. The checks that it
had finished are given in the following table, as the command printed them.

===========  ======  ===========================================================
Check        Result  Items
===========  ======  ===========================================================
lock         PASS    2 of 2
size         PASS    2 of 2
structure    PASS    7 of 7 (four unread APB inputs listed)
design       PASS    14 of 14
equiv        PASS    6 of 6
bench        PASS    13 of 13
coverage     PASS    3 of 3
rtl          PASS    7 of 7
gatesim      PASS    18 of 18
placement    PASS    4 of 4
grid         PASS    7 of 7
lvs          PASS    7 of 7
crossings    FAIL    5 of 6: scan_in to each tile's scan_in[0] had no entry
mutants      PASS    2 of 2
power        PASS    4 of 4
macros       PASS    11 of 11
ir           FAIL    0 of 2: 2.94 % on VDD, 2.97 % on VSS (at most 2)
===========  ======  ===========================================================

The crossing entry for the scan inputs was added in commit 861e10c, and
``signoff run signoff/rme_top.toml --only crossings`` then passed. The run's
own files give these figures:

* The IR drop, as the command printed it::

      FAIL  ir           0 of 2 items passed, 5680 s
              fail drop/VDD: 2.9401 % (at most 2), 20.6 mV at load_slew20641 (225.774, 167.13)
              fail drop/VSS: 2.9699 % (at most 2), 20.8 mV at u_tile7 (445.092, 36.887)

  The first layout, with 1.6 um M8 and M9 straps every 40 um fed at one point
  a bump, read 11.06 %; feeding under 16 um pads alone read 7.68 % on that
  layout in a trial of the command's own solver script. ``signoff/pending``
  lists the miss.
* Worst slacks of its timing reports: setup +22.8 ps at SS, hold +30.8 ps at
  SS, +23.3 ps at TT and +13.7 ps at FF in the functional mode; shift mode
  setup +4.56 ns at SS.

Not judged by this run: its DRC, routing, parasitics, electrical, clocks and
record items had not been printed. The DRC of the two earlier whole runs
could not stand for this layout, since their GDS placed the mirrored tiles
off the die.
