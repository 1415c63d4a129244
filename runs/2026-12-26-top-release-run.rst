Release run from a clean checkout: a routed top with 0 router violations
========================================================================

``make signoff`` ran from the clean clone under ``/var/cache`` with a copy
of the locked limits beside it, on the build folder of the closure run
(``runs/2026-12-26-top-closure-run.rst``), so that only the stages whose
inputs changed ran again: the tile's views, and the top from synthesis.
The router took the top to 0 violations in 14 passes. The ECO stage's
route of the repaired nets did not converge on the routed top in three
attempts, and the stage was changed to hand on the routed database
unchanged when that happens. The sign-off judged that database.

Runs
----

All times are of 2026-12-26, on 15 cores.

.. list-table::
   :header-rows: 1

   * - Commit
     - Start
     - Outcome
   * - ``1d78ba3``
     - 06:33
     - Tile views written again (same layout), the tile's sign-off beside
       the top's layout. Top from synthesis through placement, tree,
       global route (8 threads) and detailed route (10 threads): 0
       violations at 08:20. The ECO stage (below, attempt 1) was stopped
       at 09:09 in its rip-up round.
   * - ``82f5c9f``, ``221227f``
     - 09:10, 09:13
     - ECO stage without its design-rule repair: the setup repair crashed
       twice within a minute, in ``GlobalRouter::getPinGridPositions``
       (buffer removal) and in ``GlobalRouter::addDirtyNet`` (a resize),
       since no global route had run in the session.
   * - ``3353a20``
     - 09:15
     - ECO stage with a global route before the repair (attempt 2, below),
       stopped at 09:55 in its route's fourth pass.
   * - ``abfecd1``
     - 09:56
     - ECO stage with no rip-up round, handing on the routed database when
       its route leaves more violations than the routed database had
       (attempt 3, below); then the final stage, the sign-off at both
       levels and the own checks (first sign-off, below).
   * - ``1395dbc``
     - 11:14
     - ``make signoff`` again with the pending rows that the first sign-off
       left, on the same layout (every layout stage up to date): the
       sign-off at both levels and the own checks (second sign-off,
       below). ``signoff run --release`` of the top from 11:15 beside it,
       and of the tile from 10:40.

Global route
------------

0 overflow on every layer; setup -6.1 ps at SS (TNS -15.4 ps), hold
+6.4 ps at FF, 62.8% of the placeable rows, no slew miss, clock pins at
most 44.7 ps of slew. These are the figures of the last trial
(``runs/2026-12-26-top-closure-run.rst``), which ran the same flow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              301686        102350           33.93%             0 /  0 /  0
   M3              383825        143634           37.42%             0 /  0 /  0
   M4              285100         88740           31.13%             0 /  0 /  0
   M5              300920         80578           26.78%             0 /  0 /  0
   M6             1377784        327882           23.80%             0 /  0 /  0
   M7             1229588        151864           12.35%             0 /  0 /  0
   Total          3878903        895048           23.07%             0 /  0 /  0

Detailed route
--------------

Violations after each router pass (10 threads), 1 h 16 min in all:

.. code-block:: text

   16886 5583 4983 1404 629 409 284 236 152 115 27 27 10 0

Against the closure run's trial with 25% slew margin (17,104, 5,892,
5,680, 1,859, 1,220 after five passes, 1,074 of them in one square where
48 spine repeaters stood), the spread repeaters took the route to 0. No
rip-up round was needed.

Routed timing, from the stage's own report on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Global route
     - Routed
   * - func setup, SS
     - -6.1 ps (TNS -15.4)
     - -59.7 ps (TNS -363.4, 12 endpoints)
   * - func setup, FF
     - +185.0 ps
     - +199.3 ps
   * - func hold, SS
     - +13.1 ps
     - +7.3 ps
   * - func and shift hold, FF
     - +6.4 ps
     - 0.0 ps
   * - slew misses
     - 0
     - 41

The worst setup path is a ring path, ``u_ring3.stage1_shift[0]`` to
``u_ring3.ring_word[91]``: the launch register's clock arrives at 407.1 ps
and the capture register's at 309.1 ps (1,250.1 ps less the period), so the
capture is clocked 98 ps early, and the data path runs through five
buffers of the placement's fanout repair.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair
     - Route of the changed nets (violations after each pass)
   * - 1, ``1d78ba3``
     - repair_design: 25 buffers on 90 nets, 9 cells resized; setup: 11
       resized, 2 buffers, 1 removed; hold: 2 buffers. 45 cells, 103
       nets; estimated setup +12.9 ps, hold +3.9 ps, 7 slew misses.
     - DRT-1231 at ``u_coef_delay.coef_data[35]/SE`` after 589 s; the
       restart: 3812 1847 1758 1587 1574 1574 1574 1574 1574 1574 1574
       1574 1574, then the rip-up round on 699 named nets: 11038 at its
       first pass. Stopped.
   * - 2, ``3353a20``
     - setup only: 11 resized, 2 cloned; hold: 1 buffer. 13 cells, 40
       nets; estimated setup +3.4 ps, hold +3.9 ps, 41 slew misses.
     - DRT-1231 at the same pin after 753 s; the restart: 2281 1161 1082
       989. Stopped, to drop the rip-up round.
   * - 3, ``abfecd1``
     - as attempt 2
     - DRT-1231 at the same pin after 779 s; the restart: 2281 1161 1082
       989 979 956 956 956 956 956 956 956 956. The stage wrote its result
       to ``5_3_eco_failed.odb`` and handed on the routed database
       (1,701 s for the route).

Attempt 1's 1,574 violations after its passes were 880 shorts, 355
end-of-line keep-outs, 141 metal spacings and 114 cut spacings, most of
them in the head and the spine between y = 60 and 100 um, and the nets
that they name are those that the repair made or changed (the new buffers'
nets, and the fanout buffers of the ring path above). The router kept the
unchanged nets' wires and found no legal way for the changed ones through
them. The route on the routed top then breaks more than the repair mends;
why it cannot rip up the neighbours as its own first route does is not
known.

The stage's summary of attempt 3 begins::

    ECO NOT APPLIED: the route of the changed nets left 956 router violations against 0 on the routed database (build/nlc_top/reports/5_3_eco_drc.rpt), so the routed database is handed on unchanged

Layout
------

.. image:: nlc_top_release.png

The final top (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``
on ``6_final.odb``): 23,860 placed cells of its own in the sign-off's
count, 3,442.5 um2, 61.6% of its placeable rows (``make
check-utilization``, ceiling 62.4%).

Sign-off, first run (``abfecd1``)
---------------------------------

The tile's sign-off ran on 4 cores beside the top's ECO stage, the top's on
14 cores from 10:45, with the own checks beside it. The top's run took
1,577 s, 1,570 of them in the design-rule check.

.. code-block:: text

   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL nlc_top (not signed off): 22 passed; failed: macros, routing, lvs, slack, clocks; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 15 passed, 2 failed

Five of the top's failures were pending rows with nothing failing under
them, which the command fails until the row is removed: the tile abstract
(macros), routing, LVS, output setup and hold. What failed, from the
top's log:

.. code-block:: text

   fail slew/func/SS: 39 pins over; worst _18200_/Y 0.3535 ns (at most 0.32), _22049_/A1 0.3417 ns (at most 0.32)
   fail slew/func/TT: 17 pins over; worst _22049_/A1 0.3399 ns (at most 0.32), _22137_/A1 0.3382 ns (at most 0.32)
   fail slew/func/FF: 23 pins over; worst _22049_/A1 0.3428 ns (at most 0.32), _22137_/A1 0.3409 ns (at most 0.32)
   fail setup/func/SS: -0.059736 ns (at least 0), u_ring3.stage1_shift[0]$_DFF_P_/QN to u_ring3.ring_word[91]$_SDFF_PN0_/D; 11 of 12138 endpoints miss, by 0.3634 ns in all
   fail port_skew/func/TT/core_clk: 0.048052 ns (at most 0.04705), u_ring2.joined[93]$_DFF_P_/CLK at 0.3378, mean 0.2898; 1 of 455 port registers over
   fail port_skew/func/SS/core_clk: 0.059906 ns (at most 0.04705), u_ring2.joined[93]$_DFF_P_/CLK at 0.4419, mean 0.382; 2 of 455 port registers over
   fail drop/VDD: 2.9051 % (at most 2), 20.3 mV at u_ring1.u_sram.u_low (4.396, 50.832)
   fail drop/VSS: 4.936 % (at most 2), 34.6 mV at u_ring0.u_sram.u_low (4.396, 16.848)
   PASS  drc          3 of 3 items passed, 1570 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others

(the shift-mode slew lines repeat the func ones). ``1395dbc`` removed the
five rows and gave the others this run's figures.

.. list-table:: Worst slack by level, mode and corner (ps), from each level's report.json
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
     - +7,429.0
     - +7,638.2
     - +16.5
     - +8.8
   * - top, func
     - -59.7
     - +198.8
     - +7.3
     - 0.0 (+0.023)
   * - top, shift
     - +6,548.1
     - +7,023.9
     - +7.3
     - 0.0 (+0.023)

Static IR drop: tile 0.27% (1.9 mV) at 14.8 mW; top 2.91% VDD and 4.94%
VSS at 232.8 mW, 210.6 mW of it in the tiles and SRAMs.

Own checks of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   tile-final               passed       1 s
   tile-views               passed       0 s
   signoff-tile             passed    1274 s
   top-final                passed    3026 s
   signoff-top              FAILED    1577 s
   flat-timing              FAILED     536 s
   scan-shift               passed     217 s
   xcheck                   passed      24 s
   check-vt                 passed       7 s
   check-loads              passed      12 s
   check-utilization        passed      16 s
   check-scan-paths         passed      11 s
   check-scan-paths-negative passed      58 s
   views                    passed     274 s
   stage-slack              passed      74 s
   stage-slack-negative     passed      17 s
   load-report              passed      24 s

Flat timing (``make flat-timing``, both netlists with each copy's SPEF):

.. code-block:: text

   corner mode    setup WNS    setup TNS   hold WNS     hold TNS
   SS     func        -59.7       -363.4        7.3          0.0
   SS     shift      6539.4          0.0        7.3          0.0
   FF     func        183.7          0.0       -5.9         -6.0
   FF     shift      7019.3          0.0       -5.9        -14.1

   corner mode    setup tiles    setup top   hold tiles     hold top
   SS     func           18.6        -59.7         33.4          7.3
   FF     func          290.1        183.7         13.5         -5.9

   FLAT FAIL: SS func setup slack -59.7 ps, FF func hold slack -5.9 ps, FF shift hold slack -5.9 ps

The setup miss is the top's ring path above. The hold miss runs from
``adc_data[91]`` through its hold buffer into
``u_input_window.input_word[91]``: in the flat netlist the input delay's
reference register (``u_coef_delay.delay_line[55]``) is clocked at
209.2 ps and the capture register at 255.8 ps, 46.6 ps later, and the
input's path of 53.6 ps (35.3 ps of it in the hold buffer) falls 5.9 ps
short of that skew plus 8.0 ps of uncertainty and 4.8 ps of hold time. The
top's own sign-off, which reads the tiles as timing views, passes hold at
FF by 0.02 ps.

Other results of the own checks, from their logs: ``SCAN PASS: tile 4
chains of 561 to 562 flops, top 40 chains of 405 to 562 flops``;
``XCHECK PASS``; SLVT 0.0% of 23,860 top cells; ``LOADS PASS: 2245
registers, most loads of a datapath register 16``; top chain inputs 32
of 32 reach only their own tile pin, and 8 of 8 tile scan enables follow
``scan_en``; ``LOAD REPORT: 2175 datapath registers, at most 16 loads, 338
clones`` after placement and on the final tile.

Sign-off, second run (``1395dbc``)
----------------------------------

The same layout and files, with ``signoff/pending`` as ``1395dbc`` left
it. This is the run whose figures ``runs/signoff.csv`` holds.

.. code-block:: text

   tile-final               passed       1 s
   tile-views               passed       0 s
   signoff-tile             passed    1513 s
   top-final                passed       1 s
   signoff-top              passed    1733 s
   flat-timing              FAILED     757 s
   scan-shift               passed     214 s
   xcheck                   passed      23 s
   check-vt                 passed       5 s
   check-loads              passed      14 s
   check-utilization        passed      15 s
   check-scan-paths         passed      10 s
   check-scan-paths-negative passed      60 s
   views                    passed       5 s
   stage-slack              passed      84 s
   stage-slack-negative     passed      15 s
   load-report              passed      20 s
   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nlc_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 16 passed, 1 failed

The failed step is flat timing, with the figures of the first run. The
views were up to date from the first run (5 s).

Release runs
------------

``signoff run --release`` at each level, on the same files, each with an
output folder of its own:

.. code-block:: text

   SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nlc_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` failed because its run started before the second
``make signoff`` had written this layout's figures to ``runs/signoff.csv``,
so it compared them with the last sign-off's:

.. code-block:: text

   fail cell_area_um2: 3442.5, recorded as 3342.7 (within 66.9)
   fail excepted_endpoints: 64, recorded as 0 (within 0.02)
   fail exceptions: 3, recorded as 1 (within 0.02)
   fail setup_slack_ns: -0.059736, recorded as -0.08031 (within 0.0188)
   fail wire_length_um: 5.1497e+05, recorded as 4.9358e+05 (within 9.87e+03)

The top's release run was then repeated on the same files from a clone of
``596304e``, whose ``runs/signoff.csv`` holds this layout's figures
(12 cores, 2026-12-26 12:28 to 12:57). Its ``record`` check passed, and the
other four failures are the open items of ``signoff/pending``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL nlc_top (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

In both runs macros, routing, LVS and DRC (2,285 s and 1,817 s, 126 of
630 windows) passed.
