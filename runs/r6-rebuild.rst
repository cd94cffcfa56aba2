========================================================
R6: both levels rebuilt and signed off on commit ce4cbe7
========================================================

Run R6 rebuilt both levels from the committed files on a new machine with an
empty build folder, and ran ``make signoff SIGNOFF_JOBS=6
SIGNOFF_OPTIONS=--record THREADS=8`` on commit ce4cbe7.

Layout
======

``make final-top THREADS=8`` rebuilt the tile, its three views (one corner a
session) and the top. The flow's final report of the top reads +31.0 ps of
setup at SS and +12.9 ps of hold at FF, as in run R5. The tile's fast view
has a largest rise delay of 349.7 ps, its slow view 744.9 ps, so the fast view
carries fast delays.

Bench time
==========

A bench-only run (``signoff run signoff/rme_top.toml --only bench``) on an
idle machine, commit a47c663, took 28.1 s for the nine runs together
(figure ``rtl_simulation_s``), within the 40 s that the bench rules allow,
with no note. The row ``bench_time`` was taken off the pending list, which
is now empty.

Sign-off
========

* ``rme_tile``: SIGNOFF PASS, 26 checks passed, setup +29.1 ps, hold
  +11.9 ps, 11.651 mW; the same figures as run R2.
* ``rme_top``: SIGNOFF PASS, 29 checks passed, setup +43.9 ps, hold
  +13.6 ps, 177.82 mW, 34,624 timed endpoints; the same figures as run R5.
  The run took 72 minutes at six jobs on an idle machine.

``runs/signoff.csv`` came out unchanged.

Own checks
==========

All five passed in the same ``make signoff``: flat timing (all paths +23.2 ps
setup and +32.8 ps hold at SS, +209.0 ps and +12.6 ps at FF), flat clock
skew (tile 34.9, 27.8 and 24.7 ps; across both levels 70.6, 50.5 and 45.4 ps
at SS, TT and FF, limit 100 ps), the four-state reset states, the scan shift
through every chain, and the floorplan check (SLVT 3.5 % in the tile, 11.4 %
at the top).

CI
==

``.ci/run`` on a clean clone of ce4cbe7 with an empty HOME and four threads:
10 passed, 0 failed, 753 s.
