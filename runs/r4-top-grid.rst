====================================================
R4: the top's power grid, and its whole sign-off run
====================================================

Run R3 left the top's static drop at 2.94 % on VDD and 2.97 % on VSS against
its 2 %. Run R4 found the two causes in the drop analysis of that run, redrew
the grid, and took the top through layout and a whole sign-off run again.

Causes
======

The sign-off command's voltage and current files of run R3 show two places
where the drop gathers.

* The analysis feeds each tile's current into each of its M6 supply pins at
  the point nearest the tile's middle. From there the tile's 0.288 um M6
  straps carried it to the nearest top M7 strap of the rail, which was up to
  11.6 um away with M7 pairs every 21.6 um. At ``u_tile7`` each of those M6
  segments carried about 0.98 mA, about 13 mV of the tile's 20.8 mV.
* Rows in the 15 um gap between ``u_sbank4`` and ``u_sbank5`` ended 9 um
  from the only M5 strap of their rail, and their M1 and M2 rails dropped
  7.6 mV along that length. The M5 strap itself took the gap's current up to
  5.4 um to the next M6 strap.

Trials
======

Each trial redrew the grid of run R3's routed layout (the sign-off command's
``layout/final.odb``) with the flow's grid commands and one change, fed it at
the same bump sites under 16 um pads, and ran the command's own solver script
of that run on it. The following table gives the worst VSS drop of each.

=========  =========  =========  ===========  ========  =====================
M5 pitch   M6 pitch   M7 pitch   M8-M9 mesh   VSS drop  Worst place
=========  =========  =========  ===========  ========  =====================
10.8 um    10.8 um    21.6 um    2 um @ 8 um  2.97 %    ``u_tile7``
10.8 um    10.8 um    10.8 um    2 um @ 8 um  2.53 %
10.8 um    10.8 um    5.4 um     2 um @ 8 um  2.46 %    rows between SRAMs
5.4 um     5.4 um     5.4 um     2 um @ 8 um  1.51 %    ``u_tile7``
5.4 um     5.4 um     5.4 um     2 um @ 6 um  1.22 %    ``u_tile7`` (VDD 1.11 %)
5.4 um     5.4 um     10.8 um    2 um @ 6 um  1.82 %    ``u_tile6``
5.4 um     10.8 um    5.4 um     2 um @ 6 um  1.23 %    ``u_tile7``
=========  =========  =========  ===========  ========  =====================

The pitch is that of each rail. M7 straps can be no wider than 0.544 um and
the mesh straps no wider than 2 um, and 2 um straps need 1 um of spacing, so
the pitch was the means left. The last row was taken (commit 9ae774e).

Layout
======

With M6 straps every 5.4 um, 8 gcell edges beside the SRAMs' east edges went
over capacity at global route, on the layers that run east-west through the
gap between the SRAM rows. M6 went back to 10.8 um, which the trials show
costs nothing. The denser M5 still left 6 edges, one or two tracks over,
where its via stacks cross the gap's M4. The detailed router cleared them
with no violation, and the top's limit at global route is now 8.

Own checks
==========

The project's own checks ran on the final layouts of commit 9ae774e (the tile
of run R2 and the top of this run), in the order that ``make signoff`` runs
them.

Flat timing (``make flat-timing``) failed at SS on hold. Two of the loader's
entry registers miss by 1.2 ps and 0.6 ps from ``s_feat_tdata[200]`` and
``s_feat_tdata[96]``, whose input budget counts from a register inside
``u_tile6``. The sign-off command, which times the tile by its view, reads
no less than +26.2 ps of hold at SS on those inputs. The worst slacks are given in the
following table, in ps.

==========  ========  =======  ========  =======
Group       SS setup  SS hold  FF setup  FF hold
==========  ========  =======  ========  =======
all         +9.8      -1.2     +218.2    +3.0
broadcast   +126.6    +259.2   +472.6    +115.7
stall       +239.4    +313.9   +552.8    +148.4
result      +331.3    +86.3    +613.9    +28.9
inside      +23.2     +32.9    +417.7    +12.6
==========  ========  =======  ========  =======

A route stage with 16 ps of input margin in place of 8 took the inputs' hold
buffers into the gap between the SRAM rows and left 13 gcell edges over, so
it was not kept.

Flat clock skew (``make clock-skew``) failed at SS and TT. The tree builder
left the top's clock with 151.2 ps of skew before the leaf lifts, against
79.4 ps in run R3, and the top's registers now arrive over a wider and later
range than the tiles'. The arrival ranges are given in the following table.

==========  ===========  ===========  ===========  =========
Corner      Top (ps)     SRAMs (ps)   Tiles (ps)   Skew (ps)
==========  ===========  ===========  ===========  =========
SS          576.3-667.0  589.5-661.7  531.9-597.2  135.1
TT          431.5-501.5  444.3-493.2  397.7-452.0  103.9
FF          347.5-406.4  358.3-397.0  319.8-368.4  86.6
==========  ===========  ===========  ===========  =========

Whole run
=========

``signoff run signoff/rme_top.toml -j 6 --record`` ran on commit 9ae774e with
the tile of run R2. It had not ended when this record was written, after 165
minutes: every check but routing had been printed. Its DRC covered 360
windows and found markers only in the rules that stock blocks break. The
checks are given in the following table, as the command printed them.

===========  ======  ===========================================================
Check        Result  Items
===========  ======  ===========================================================
lock         PASS    2 of 2
size         PASS    2 of 2
structure    PASS    7 of 7 (four unread APB inputs listed)
design       PASS    14 of 14
equiv        PASS    6 of 6
bench        PASS    13 of 13 (54 s for the nine runs)
coverage     PASS    3 of 3
rtl          PASS    7 of 7
gatesim      PASS    18 of 18
crossings    PASS    7 of 7
mutants      PASS    2 of 2
placement    PASS    4 of 4
grid         PASS    7 of 7
lvs          PASS    7 of 7
electrical   PASS    13 of 13
parasitics   PASS    3 of 3
slack        PASS    36 of 36
corners      PASS    11 of 11
drc          PASS    3 of 3
power        PASS    4 of 4
constrained  PASS    19 of 19
exceptions   PASS    3 of 3
clocks       FAIL    14 of 16: clock-pin slew 143.26 ps at TT in both modes (at most 60)
sdc          PASS    21 of 21
macros       PASS    11 of 11
ir           FAIL    2 of 3: drop 1.36 % on VDD and 1.31 % on VSS (at most 2); the row
                     ``rme_top:ir`` was still on the pending list, with nothing under it
routing      --      not printed: still running
===========  ======  ===========================================================

The worst slacks of its timing reports are given in the following table, in
ps. Hold at FF is an SRAM's write data (``u_sbank7.u_ram/wd_in``), whose
library hold is 50 ps.

======  ========  =======  ========  =======  ========  =======
Mode    SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
======  ========  =======  ========  =======  ========  =======
func    +47.6     +26.2    +262.4    +22.0    +378.7    +6.2
shift   +9158.6   +26.2    +9373.4   +22.0    +9489.7   +6.2
======  ========  =======  ========  =======  ========  =======

The clock-pin slew comes from the clock stage's leaf lifts. On this layout
the tree builder put its latest register at 730 ps, 94 ps later than on the
layout of run R3, so the stage lifted 816 leaves, nearly every one, with a
BUFx2 delay cell after the leaf's driver; that cell then drives the whole
leaf (43 register clock pins at ``u_feeder7.word_q[186]``). The layout of run
R3 needed no lift. Global placement is the same as in run R3, and detailed
placement puts 3,369 cells elsewhere, on which the tree was built. The next
layout needs a lift cell as strong as the leaf
drivers, or a tree without the late outlier, and the same cause lies behind
the flat skew above.

The routing check reruns the router's checker in eight strips of the die at
a tile size of 17 um, and again at 21.3 um and 13.1 um when it finds markers,
keeping those that show at every size. At 17 um its strips took two hours
and left markers (minimum width on M3 to M5, and spacing at x = 473.9 and
477.9 um on M1 and M3, where the strips meet), and it was on the second size
when this record was written. The detailed router had ended with no
violation. The run has no verdict, and since clocks failed outside the
pending list, it can only end SIGNOFF FAIL. Its figures are not in
``runs/signoff.csv``, which the command writes at the end.

Not checked: the top's clock stage was not run again with a stronger lift
cell, and no layout after this one has had a whole run.
