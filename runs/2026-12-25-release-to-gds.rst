Both levels to GDS from a clean checkout, and the first whole sign-off
======================================================================

``make signoff`` ran from a clean clone in a build folder of its own under
``/var/cache``, on 15 cores. The tile's stages and views were kept from the
run of ``2342eac`` (same content), and the top's stages through global
route from the run of ``503a2a2``. This run took the top through detailed
route, the ECO stage and the final stage to GDS, and then ran the sign-off
command whole at both levels and the project's own checks. The commit that
finished the layout is ``d34c17a``; the sign-off ran again on the same
layout with ``0ffb546`` and the top's configuration of ``db2c5ff``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Start
     - Outcome
   * - ``81cb3da``, then ``fa70e92`` and ``5a73f37`` (later stages only)
     - 20:03
     - Top detailed route on 14 threads, 2 h 13 min with its rip-up round
       and extraction: 18 violations, setup -65.6 ps at SS, hold -7.3 ps
       at FF (below). The ECO stage started its repair, and was stopped at
       22:37 to run its route on 14 threads (``c5fec5f``).
   * - ``c5fec5f``
     - 22:38
     - ECO stage: 32 cells resized and 11 hold buffers added, hold then
       +3.8 ps at FF in the repair's estimate. Its route of the 80 changed
       nets stopped twice on DRT-1231 at scan enable pins that the repair
       had not touched; the third attempt stood at 844 violations after 8
       passes and was stopped at 23:20 in its rip-up round.
   * - ``25d6377``
     - 23:21
     - ECO stage passes the routed database through (``ECO NOT APPLIED``,
       54 s). The final stage then stopped in the GDS stream:
       ``Duplicate MACRO name: nlc_tile ... file=nlc_tile_routing.lef``.
       KLayout reads every LEF beside the DEF, and the top's folder holds
       the tile's routing LEF that the top's stages read.
   * - ``d34c17a``
     - 23:36
     - The stream reads a copy of the DEF from a folder of its own. Final
       stage in 164 s: GDS, DEF, netlist, SPEF. Sign-off at both levels
       and the own checks from 23:40 (below).
   * - ``0ffb546``, then ``db2c5ff`` (configuration only)
     - 00:14
     - The ECO and final stages ran again on the same inputs (196 s, same
       figures). Tile sign-off first, then the top's, both with
       ``--record``; ``db2c5ff`` was pulled before the top's run started.

The ECO stage of ``d34c17a`` copies the routed database with its file date,
so make took the stage for older than its inputs and ran it again (54 s,
same content) at each of the own checks' make calls. The final stage was
not redone, since its database stayed newer than the copy, so the sign-off
read one set of files. ``c34ed93`` dates the copy.

Global route
------------

Kept from the run of ``503a2a2`` (same content): 0 overflow on every
layer. No congestion picture was made of this run.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              301712         99332           32.92%             0 /  0 /  0
   M3              383810        131800           34.34%             0 /  0 /  0
   M4              285096         88884           31.18%             0 /  0 /  0
   M5              324874         91087           28.04%             0 /  0 /  0
   M6             1377784        315775           22.92%             0 /  0 /  0
   M7             1402458        134114            9.56%             0 /  0 /  0
   Total          4075734        860992           21.12%             0 /  0 /  0

Detailed route
--------------

Violations after each router pass (14 threads), then the rip-up round of 4
passes on the 8 nets that the last report named:

.. code-block:: text

   16958 4664 4281 882 376 270 161 153 151 99 52 36 32 32 9 8 4
   round: 103 44 19 18

The main passes gave the same counts as the 8-thread run of ``503a2a2``.
The round made it worse: its new router call runs its first pass over the
whole die again and met 103 violations, and four passes left 18, against
the 4 it started from. All 18 lie in one spot of about 2 x 1 um in the
spine, x 107.6 to 109.4 um, y 82.4 to 83.3 um, at the east end of the
first tile column: 12 shorts (11 on M2, one on M4), one M3 spacing, one V4
cut spacing and four rechecks. The round should keep the better of its
input and its result; it does not yet.

Routed timing
-------------

From the stage's own report (extracted parasitics, SS and FF, propagated
clocks), against global route:

.. list-table::
   :header-rows: 1

   * - Check
     - Global route
     - Routed
   * - func setup, SS
     - -10.9 ps (TNS -30.8)
     - -65.6 ps (TNS -1,126.0)
   * - func setup, FF
     - 
     - +71.0 ps
   * - func hold, SS
     - +5.4 ps
     - -5.2 ps
   * - func hold, FF
     - +4.4 ps
     - -7.3 ps (TNS -31.0)
   * - shift hold, FF
     - +4.4 ps
     - -7.3 ps

Worst setup paths at SS: ``scan_in[13]`` to ``u_tile3/scan_in[1]``
(-65.6 ps), ``u_tile3/scan_out[1]`` to ``scan_out[13]`` (-64.5 ps), then
``u_kernel_ctrl.set_change_busy`` to ``u_kernel_ctrl.data_word[121]``
(-50.6 ps, through a chain of wire buffers). The first path's last stage,
from the spine buffer at x = 112.9 um to the tile pin at x = 338.4 um,
takes 154.7 ps.

Cause of the scan path misses: the detailed-placement stage puts a
repeater every 80 um at most along each tile scan net, but the setup
repair of the clock-tree stage removed 9 buffers and that of global route
5 more, since under estimated parasitics a longer wire looked faster. In
the routed database 9 scan inputs of the east tiles have 150 to 303 um of
wire after their last repeater:

.. code-block:: text

   303.2 um  u_tile7/scan_in[1]  from a BUFx24
   298.7 um  u_tile7/scan_in[0]
   229.0 um  u_tile3/scan_in[1]  from a BUFx16f
   157.6 um  u_tile6/scan_in[0]
   157.0 um  u_tile2/scan_in[0]
   154.8 um  u_tile7/scan_in[3]
   153.2 um  u_tile3/scan_in[0]
   152.7 um  u_tile3/scan_in[3]
   152.3 um  u_tile3/scan_in[2]

(Manhattan distance from the last driver to the pin, from a probe of the
routed database.) The other 55 tile scan nets keep 82 um or less. The
repeaters need a don't-touch through the later repairs; that change reruns
the top from detailed placement.

ECO stage
---------

The repair on the routed wires (``c5fec5f``) resized 32 cells for setup,
which cut the TNS of the functional paths from -1,126.0 to -322.8 ps but
left the scan paths, and added 11 hold buffers (hold +3.8 ps in its
estimate). Its route of the changed nets did not work:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lms.snapshot\[0\]\[70\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_ring3.joined\[57\]$_DFF_P_/SE does not have access point
   third attempt: 2384 1058 957 883 866 852 852 851 844

As on the tile before (0 to 255 violations), the route of a few changed
nets on a routed database breaks far more than it mends. ``25d6377`` makes
the stage pass the routed database through with ``ECO NOT APPLIED`` first
in its summary; the repair and its route run only with ``ECO_REPAIR=1`` in
the environment. The misses stand in the sign-off's results.

Layout
------

.. image:: nlc_top_final.png

The final top (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on ``6_final.odb``): 22,982 placed cells of
its own in the sign-off's count (3,342.7 um2, 59.9% of its placeable rows),
with the eight tiles, the kernel store and
ring SRAMs at the west end, and the spine.

Sign-off and own checks
-----------------------

Sign-off of ``d34c17a``
~~~~~~~~~~~~~~~~~~~~~~~

Both levels ran side by side (tile on 3 cores, top on 11), from 23:40:

.. code-block:: text

   SIGNOFF PASS nlc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL nlc_top (not signed off): 18 passed; failed: structure, crossings, macros, routing, ir, lvs, slack, clocks, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 9 passed, 2 failed

Both had ended by 00:13. The top's design-rule check took 1,570 s on 126 of
the die's 630 windows, as the command draws them (0 violations); ``--seed``
draws others, and the rest of the die was not checked. ``lock`` was not applicable in the clean clone,
which has no locked set beside it to compare with.

Worst slack of the sign-off (ns in the tool's report, ps here):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - tile, func
     - +16.5
     - +174.9
     - +16.5
     - +8.9
   * - tile, shift
     - +7,429
     - +7,638
     - +16.5
     - +8.8
   * - top, func
     - -80.3 (scan_in[13] to u_tile3)
     - +62.9
     - +6.0
     - -7.3 (7 endpoints)
   * - top, shift
     - +3,772
     - +4,536
     - +6.0
     - -7.3

The top's misses, each with its cause, stand in ``signoff/pending``:
constant outputs and unread inputs not yet listed with a reason, 3,186
clock-domain crossings without a ``[[crossing]]`` entry, 101 pins over the
slew limit at SS, setup on the east tiles' scan paths, hold at FF, the
routing copy of the tile abstract (its M5 obstruction differs from the
delivered one), port skew of core_clk (54.1 ps against 47.05 ps), the
spine's 18 router violations (the router's re-check 10, the trace 7
shorts, LVS 4 shorts), and static IR drop of 59.1% on VDD and 52.5% on VSS
in the head at the die's west edge. Power 113.8 mW, of it 92.4 mW in the
eight tiles and SRAMs.

``levels`` failed because the tile's run had not passed yet when the top
judged it (the command wants the block's own run first), and ``record``
because ``runs/signoff.csv`` had no row for the top. ``0ffb546`` runs the
tile first, then the top, both with ``--record``.

Own checks of ``d34c17a``
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   flat-timing              FAILED     519 s
   scan-shift               passed     264 s
   xcheck                   passed      20 s
   check-vt                 passed      70 s
   check-loads              passed      13 s
   check-utilization        passed      72 s

Flat timing of the top with all eight tiles (final netlists, each copy's
SPEF):

.. code-block:: text

   corner mode    setup WNS    setup TNS   hold WNS     hold TNS
   SS     func       -179.4      -1745.3       -5.1         -5.1
   SS     shift      3748.6          0.0       -5.1         -5.1
   FF     func        -12.0        -12.0       -8.0        -46.4
   FF     shift      4518.9          0.0       -8.0        -46.4

   Worst slack by where the paths end (ps)
   corner mode    setup tiles    setup top   hold tiles     hold top
   SS     func         -179.4        -66.2         33.4         -5.1
   FF     func          -12.0         94.4         13.5         -8.0

The worst setup path runs from ``scan_in[13]`` over the 229 um of wire
after the last spine repeater into ``u_tile3/hold3600`` (HB4xp67), the
tile's input hold cell, which takes 342.5 ps with that load; the tile's
timing view gave that leg 154.7 ps. So the top's setup misses on the scan
paths are worse flat than against the views. Hold at paths that end inside
the tiles is +13.5 ps at FF, so the tile's 5 ps input hold margin covers
the top as built; the hold misses are the top's own (``core_rst_n`` to
``u_reset.core_rst_pin``, -8.0 ps at FF). The tiles' registers are clocked
8 to 21 ps before the top's at FF (10.8 to 17.0 ps at SS).

Scan shift on the final netlists: ``SCAN PASS: tile 4 chains of 561 to
562 flops, top 40 chains of 405 to 562 flops``. SLVT share 0% at both
levels; utilization 65.6% at the tile (ceiling 72%) and 59.9% of the top's
placeable rows (ceiling 62.4%); at most 16 loads on every tile datapath
register; no control output unknown after reset.

Sign-off of ``0ffb546`` with the configuration of ``db2c5ff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``db2c5ff`` declares the two clocks related (axi_clk is divided from
core_clk with a fixed phase, and the plan times their paths as synchronous
one-cycle paths) and lists the 5 constant outputs and 17 unread inputs
with their reasons from the interface. A trial ``--only
structure,crossings`` on the final top of ``d34c17a`` passed both before
it was committed. The tile ran first (609 s on 11 cores), then the top
(1,306 s on 14):

.. code-block:: text

   SIGNOFF PASS nlc_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN nlc_top (not signed off): 21 passed; open: macros, routing, ir, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 10 passed, 1 failed

The failed step is flat timing, with the figures above. ``levels`` now
reads the tile's run (PASS, 208,558 cells at all levels), and each tile
copy counts with its own run's power, so the top's power is 232.0 mW (210.6
mW in the macros) and its IR drop 60.6% on VDD (424 mV) and 53.5% on VSS
(375 mV). 9,967 VDD nodes drop over 100 mV, all at x below 42 um and y
below 90 um, in the head beside the ring SRAMs; east of x = 45 um the worst
drop is 65 mV. Timing, slew, skew, routing and LVS gave the same figures as
before. ``record`` wrote the 14 figures of each level to
``runs/signoff.csv``; the tile's equal those already there, and the top's
are new.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (global route, ``503a2a2``)
     - After (final, sign-off)
   * - Top setup, SS func
     - -10.9 ps (flow)
     - -80.3 ps
   * - Top hold, FF
     - +4.4 ps (flow)
     - -7.3 ps
   * - Router violations
     - 
     - 18 (sign-off: 10, shorts 7)
   * - Top utilization of placeable rows
     - 61.0% (flow)
     - 59.9%
   * - Top verdict
     - no final database
     - SIGNOFF OPEN, 7 checks open
   * - Tile verdict
     - SIGNOFF PASS (project build)
     - SIGNOFF PASS (clean checkout)

Next
----

- Don't-touch on the spine repeaters through the later repairs, and a
  repeater within 80 um of every tile scan pin: reruns the top from
  detailed placement.
- More hold margin at global route, since routing cost 11.7 ps of hold at
  FF and the ECO's route does not work on these databases.
- The rip-up round should keep the better of its input and its result, and
  the spot at x = 108 um in the spine needs room.
- The head's power grid, where IR drop reaches 60%.
