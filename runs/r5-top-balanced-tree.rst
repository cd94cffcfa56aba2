=============================================================
R5: the top's clock tree balanced for skew, and its whole run
=============================================================

Run R4 failed the sign-off's clocks check on the top (clock-pin slew
143.26 ps at TT against 60 ps) and the project's flat skew check (135.1 ps at
SS against 100 ps). Run R5 found the cause in the top's clock tree, changed
the clock stage, and took the top through layout, the project's own checks
and a whole sign-off run again. The tile was rebuilt by make, since the clock
hook that both levels read changed; its GDS and its views came out
byte-identical, so the tile's passing run of R2 stands.

Cause
=====

The clock stage of R4 was rebuilt in a scratch session from R4's placed top
(``4_place.odb``), and every register and SRAM clock pin's arrival at SS was
listed with its leaf net and driver. The tree builder, left to time the data
paths, had put the gated branches of ``u_feeder0``, ``u_feeder1`` and
``u_feeder5`` (262 registers each) at 680 to 700 ps, and two small leaves of
``u_feeder0`` at 716 to 730 ps, while 90 % of the registers lay between 571
and 663 ps. Its own report gave the tree a skew of 151.2 ps. The clock stage
then lifted every leaf that started more than 90 ps before the latest
register: 816 leaves, each with one BUFx2 after its driver, which then drove
the whole leaf.

The same session built the tree four more ways on the same placement. The
following table gives the arrivals of the top's own registers at SS by the
flow's estimate, with the largest register slew.

=================================  =============  =========  ============
Tree                               Registers      Largest    Setup WNS
                                   (ps)           slew (ps)  (ps)
=================================  =============  =========  ============
Timed (R4), leaves of 64           571.2-730.0    103.3      -114.5
Timed, then evened out twice       582.8-718.7    103.3      -124.3
Timed, leaves of 32 in 20 um       528.7-587.4    84.2       -120.2
Balanced, leaves of 64             555.1-617.6    102.5      -140.8
Balanced, leaves of 32 in 20 um    568.9-647.5    82.5       -140.3
Balanced, leaves of 24 in 20 um    541.4-605.4    66.8       -115.6
=================================  =============  =========  ============

The last row was taken (commit 299720a): a tree balanced for skew alone, with
leaves of at most 24 registers within 20 um. The setup misses before repair
are paths inside the post-processor and the APB register reads, which the
repair after the tree then closes. A leaf that still needs a lift now gets a
copy of its own driver, not a BUFx2.

Layout
======

``make final-top THREADS=8`` rebuilt the top from the floorplan. The clock
stage's figures are given in the following list.

* The tree's own estimate: skew 61.0 ps, largest register slew 66.2 ps at SS.
* Tile clock pins: 0 to 2 delay cells each, 9 in all.
* Latest register 605.4 ps; no leaf lifted.
* Repair after the tree: setup still missed at 117 ends (worst -63.1 ps,
  inside ``u_postproc.u_window``), and 1,101 hold buffers.

At global route, after the route stage's repair, setup met with +25.6 ps and
hold with +15.3 ps by the flow's timer, with 2 gcell edges over capacity
(limit 8). The detailed router ended with 0 violations. The flow's final
report reads +31.0 ps of setup at SS and +12.9 ps of hold at FF. The
standard cells without fill take 75,517 um2 with the macros.

Own checks
==========

The project's own checks ran on the final layouts of commit 299720a (the
tile rebuilt identical to run R2, and the top of this run), in the order that
``make signoff`` runs them.

Flat timing (``make flat-timing``) passed at SS and FF. The worst slacks are
given in the following table, in ps.

==========  ========  =======  ========  =======
Group       SS setup  SS hold  FF setup  FF hold
==========  ========  =======  ========  =======
all         +23.2     +32.8    +209.0    +12.6
broadcast   +124.5    +196.7   +483.7    +93.0
stall       +318.4    +234.9   +595.6    +112.1
result      +341.4    +89.3    +606.7    +31.0
inside      +23.2     +32.9    +417.7    +12.6
==========  ========  =======  ========  =======

The same check ran again on the sign-off command's extraction in place of
the flow's: the whole run's ``parasitics/SS.spef`` for the top and the tile's
of run R2 (``FLAT_TOP_SPEF`` and ``FLAT_TILE_SPEF``, with ``FLAT_DIR`` of its
own). The command writes one file for all three corners (their SHA-256 sums
are equal), so that file served both corners. It passed too: setup +29.1 ps
and hold +32.3 ps at SS, setup +209.5 ps and hold +11.9 ps at FF. Inside the
tiles, hold at FF reads 11.9 ps there and 12.6 ps on the flow's extraction.

Flat clock skew (``make clock-skew``) passed at every corner. The arrival
ranges are given in the following table.

==========  ===========  ===========  ===========  =========
Corner      Top (ps)     SRAMs (ps)   Tiles (ps)   Skew (ps)
==========  ===========  ===========  ===========  =========
SS          490.0-551.3  503.2-515.1  496.4-560.6  70.6
TT          366.5-417.1  379.0-385.3  371.1-415.8  50.5
FF          295.6-341.1  303.4-309.4  298.7-333.3  45.4
==========  ===========  ===========  ===========  =========

The four-state reset simulation (``make reset-states``) found all 5 control
outputs known after reset. The scan shift simulation (``make scan-shift``)
shifted 2 of 2 chains in the tile and 9 of 9 in the top. The floorplan, scan
and SLVT rules (``make check-floorplan CHECK_STAGE=final/final``) passed with
0 rules failed: SLVT is 3.5 % of the tile's logic cells and 11.4 % of the
top's.

Checks of the sign-off command
==============================

``signoff run signoff/rme_top.toml --only clocks,slack,electrical`` ran on
the layout of commit 299720a in 55 minutes. Slack and electrical passed.
Clocks passed 16 of 17 items: the clock-pin slew at TT is 48.4 ps (0 of 7,041
pins over 60 ps), and the one failed item was the pending row
``rme_top:clocks``, which no longer had anything under it. That row and the
rows of the flat checks were removed (commit 12dcd6a). The worst slacks of
its timing reports are given in the following table, in ps.

======  ========  =======  ========  =======  ========  =======
Mode    SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
======  ========  =======  ========  =======  ========  =======
func    +43.9     +32.3    +153.0    +22.4    +208.9    +13.6
shift   +4666.7   +32.3    +5115.4   +22.4    +5362.2   +13.6
======  ========  =======  ========  =======  ========  =======

Whole run
=========

``signoff run signoff/rme_top.toml -j 6 --record`` ran on commit 12dcd6a
(the layout of commit 299720a, with the pending rows above removed) and the
tile of run R2. It ended SIGNOFF PASS after 169 minutes: 29 checks passed,
and frozen, antenna, rebuilt, faults and record had nothing to judge. The
checks are given in the following table, as the command printed them.

===========  ======  ===========================================================
Check        Result  Items
===========  ======  ===========================================================
lock         PASS    2 of 2
size         PASS    2 of 2
structure    PASS    7 of 7 (four unread APB inputs listed)
design       PASS    14 of 14
equiv        PASS    6 of 6
coverage     PASS    3 of 3
bench        PASS    13 of 13 (51 s for the nine runs)
gatesim      PASS    18 of 18
rtl          PASS    7 of 7 (95 of 24,239 compare points rest on 20,000 random
                     cycles, inside ``u_postproc.u_window``)
mutants      PASS    2 of 2
grid         PASS    7 of 7
placement    PASS    4 of 4
crossings    PASS    7 of 7
power        PASS    4 of 4 (177.8 mW, 157.9 mW of it in the tiles and SRAMs)
macros       PASS    11 of 11
lvs          PASS    7 of 7 (SRAMs as black boxes, tiles traced to their pins)
drc          PASS    3 of 3 (360 of 1,800 windows; markers only in the 15 rules
                     that stock blocks break)
electrical   PASS    13 of 13
parasitics   PASS    3 of 3
slack        PASS    36 of 36
corners      PASS    11 of 11
exceptions   PASS    3 of 3
clocks       PASS    16 of 16 (clock-pin slew 48.4 ps at TT)
constrained  PASS    19 of 19
sdc          PASS    21 of 21
ir           PASS    2 of 2 (VDD 1.15 %, 8.03 mV; VSS 1.23 %, 8.61 mV at
                     ``u_tile7``; at most 2 %)
routing      PASS    6 of 6 (0 opens of 47,816 signal nets, 0 shorts, 0 rule
                     violations)
levels       PASS    1 of 1
goals        PASS    1 of 1
===========  ======  ===========================================================

Its timing figures are those of the table above (setup +43.9 ps at SS, hold
+13.6 ps at FF). The run wrote 14 figures of the top to ``runs/signoff.csv``.
Its routing check reruns the router's checker in eight strips of the die and
keeps only markers that show at every tile size. At 17 um five strips had
markers (minimum width, corner spacing and end-of-line rules on M2 to M6,
many on lines 17 um apart), at 21.3 um four did, and the item passed with
no violation kept.

Not checked: the bench's nine runs took 51 s against the 40 s that the bench
rules allow, which stays a row of the pending list; the run's DRC covered 360
of the die's 1,800 windows, as the command draws them.
