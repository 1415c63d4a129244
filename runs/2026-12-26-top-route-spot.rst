Top router violations in one spot of the spine, and the rip-up round
====================================================================

The last clean-checkout run (``runs/2026-12-25-release-to-gds.rst``) left
18 router violations in a spot of about 2 x 1 um in the spine at x 107.6
to 109.4 um, y 82.4 to 83.3 um::

    violation type: Short
        srcs: net:_08074_ net:net6379
        bbox = (108.7150, 82.4940) - (108.7790, 82.5120) on Layer M2
    violation type: Short
        srcs: net:net6785 net:feed_data\[1221\]

The sign-off's checker found 10 there, its trace 7 shorts, LVS 4 shorts.
The router had reached 4 violations after its 16 passes (16,958 at the
first, 376 at the fourth), and its rip-up round ended at 18 (103, 44, 19,
18), which the stage kept.

Diagnosis
---------

The spot is the south edge of the spine in the first tile column, rows 890
to 893, 4.7 um west of the column's east end. It is not at a row end, a
tile corner or a blockage edge. An M5 strap pair of the grid runs through
it (VSS at x 108.24 to 108.36, VDD at 108.43 to 108.55 um), with a via stack
from M2 to M5 on every rail, which closes M3 over a 0.3 um column. The
cells there get their pins out on M2 only, and the bin was the densest of
the spine:

.. list-table:: Bin x 108 to 110 um, y 81.27 to 84.51 um, by stage
   :header-rows: 1

   * - Database
     - Sites used
     - Signal pins per um2
   * - global placement
     - 0.40
     - 16.2
   * - scan stitched
     - 0.53
     - 18.8
   * - detailed placement
     - 0.75
     - 21.3
   * - clock tree
     - 0.80
     - 24.5
   * - global route
     - 0.95
     - 28.2

The spine's mean is 0.57 and 11.1. Repair buffers (the east tiles' feed
repeaters) and upsizing packed it through eight legalizations. Straps at
x 113.7 and 119.1 um under bins as full but with 20 to 22 pins per um2
routed clean, so neither the strap nor the density alone explains it. 105
of the 376 violations of the fourth pass already lay in this window.

Fix
---

``flow/nlc_top/detail.tcl`` places hard keep-outs under every M5 strap of
the spine, two sites past the strap on each side, stepped around the
locked taps (147 pieces, about 190 um2 or 7% of the spine's rows). They
are stored in the database, so every later legalization keeps to them. On
the last run's global-route database, legalizing with them took the bin
from 0.95 to 0.64 of its sites and 28.2 to 19.3 pins per um2 with 21.7 um
of largest displacement. One site of padding on every cell was also tried
there and left out, since padding is not stored in the database.

The rip-up round now keeps the better of its input and its result
(``flow/nlc_top/detail_route.tcl``). It runs in the router's own session:
the same round in a new session on the routed database stopped at once on
``[ERROR DRT-1231] Pin u_lms.snapshot\[0\]\[70\]$_DFF_P_/SE does not have
access point``.

Result
------

The keep-outs did not pay off. In the closure run
(``runs/2026-12-26-top-closure-run.rst``) the router stood at 3,690
violations after 8 passes, against 153 in the last run, with most of them
in the spine between x = 80 and 120 um. The keep-outs take 7% of the
spine's sites, and with the slew repair's extra buffers the cells there
stand closer than before. That record gives the diagnosis and the trials
that followed, after which the flow places no keep-outs again. The round's keep-the-better logic did not run, since the
route was stopped before it.

Release run
-----------

With no keep-outs, the 25% slew margin and the spine repeaters spread, the
release run's detailed route reached 0 violations in 14 passes, and the
sign-off's routing, DRC and LVS passed (``runs/2026-12-26-top-release-run.rst``). The routing and LVS rows
left ``signoff/pending``.
