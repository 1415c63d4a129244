Closure run from a clean checkout: stopped in detailed route
============================================================

``make signoff`` ran from the clean clone under ``/var/cache`` with a copy of
the locked limits beside it, on the build folder of the last clean-checkout
run (``runs/2026-12-25-release-to-gds.rst``), so that only the stages whose
inputs changed ran again. The top was first taken to global route with
``make top-groute`` and judged there, then ``make signoff`` carried on from
it. The detailed route did not converge and was stopped after 8 passes, so
the top reached no routed database and no sign-off in this run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Start
     - Outcome
   * - ``45282af``
     - 01:50
     - Tile views (the band-only abstract) and the top from synthesis.
       Stopped at the tree stage at 02:06 for the functional false paths.
   * - ``8582b10``, then ``9ce6a8a``
     - 02:06
     - Top from synthesis to global route on 8 threads (below), with the
       tree's port alignment pulled in before the tree stage started.
   * - ``789e76d``
     - 02:40
     - ``make signoff``: the tile's sign-off beside the top's detailed route,
       then stopped at 04:28 in the route's ninth pass.

Tile
----

The tile's layout did not change. Its views were written again, with the
M5 obstruction cut to the pin band. The sign-off of the tile, with the lock
judged, gave::

    PASS  goals        2 of 2 items passed
    SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and ``signoff run --release`` on the same files::

    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top to global route
-------------------

.. list-table:: The flow's own reports, SS setup and FF hold in func mode
   :header-rows: 1

   * - Stage
     - Last run
     - This run
   * - detailed placement, ideal clocks
     - -23.5 ps, 56.0%
     - +5.9 ps, 56.7%
   * - clock tree
     - -40.5 ps, hold +5.2 ps, 59.9%
     - +13.4 ps, hold +3.1 ps, 61.0%, port registers within 14.3 ps of the mean
   * - global route
     - -10.9 ps, hold +4.4 ps, 61.0%
     - -41.3 ps, hold -7.1 ps, 63.9%

Global route ended with no overflow. The setup misses at global route are
ring paths (``u_ring3.stage1_shift[0]`` to ``u_ring3.ring_word[90]``,
-41.3 ps), whose capture register is clocked 105 ps before the launch
register. The hold misses are on ``core_clk`` to ``axi_clk`` paths
(``u_kernel_ctrl.data_word[75]`` to ``u_axi_regs.kernel_staging[75]``,
-7.1 ps), and the hold repair at global route inserted no buffer
(``RSZ-0064 Unable to repair all hold checks within margin``). The
``axi_clk`` tree's second level (``clkbuf_2_0__f_axi_clk``) stands in the
spine at x = 120 um and drives 15 leaf buffers in the head 80 to 116 um
away; their inputs read 355 to 393 ps of slew at global route. The same
buffer stood at x = 115 um in the last run's layout.

Detailed route
--------------

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - last run
     - 16,958
     - 4,664
     - 4,281
     - 882
     - 376
     - 270
     - 161
     - 153
   * - this run
     - 18,912
     - 8,112
     - 8,009
     - 4,692
     - 4,164
     - 3,896
     - 3,792
     - 3,690

The passes took 10 to 20 minutes each on 10 threads. At the fourth pass,
3,655 of the 4,164 violations lay in the spine between x = 80 and 120 um
(2,578 of them between 80 and 100 um), mostly end-of-line keep-outs and
shorts on M2 to M4. That is where the buses leave the head for the east.
The route was stopped there, since at about 3% a pass it would have ended
with thousands of violations.

Diagnosis of the congestion
---------------------------

In the spine window x 60 to 120 um, y 80 to 91 um the cells of this run's
global-route database cover 379.5 um2, against 357.1 um2 in a trial of the
earlier flow with only the spine repeaters kept. Most of the difference is
long-wire buffers of the slew repair (209 cells, 44.0 um2, against 124 and
23.7 um2). The bins of 10 um there carry up to 34% more signal pins (2,552
against 1,906 at x = 80 um). On top of that, the keep-outs under the
spine's M5 straps take 7% of the spine's sites, so the same cells stand
closer. The grid's wider M7 does not explain it, since the violations lie
on M2 to M4.

Trials at global route
----------------------

Three trials took the closure run's databases to global route again on
4 threads, each changing one or both of the suspects, and were judged
there by timing, utilization and the cells in the spine window above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Keep-outs
     - Slew margin
     - Setup SS
     - Hold FF
     - Utilization
     - Slew misses
     - Window cells (long-wire buffers)
   * - closure run
     - yes
     - 35%
     - -41.3 ps
     - -7.1 ps
     - 63.9%
     - 27
     - 379.5 um2 (209, 44.0 um2)
   * - from its tree
     - yes
     - 20%
     - -20.8 ps
     - +8.4 ps
     - 62.9%
     - 8
     - 367.3 um2 (149, 32.2 um2)
   * - from its scan stage
     - no
     - 35%
     - -33.0 ps
     - +5.6 ps
     - 64.0%
     - 0
     - 379.8 um2 (213, 44.0 um2)
   * - from its scan stage
     - no
     - 25%
     - -0.7 ps
     - +10.5 ps
     - 63.0%
     - 0
     - 369.6 um2 (164, 34.8 um2)

Slew misses are those of the flow's report on global-route parasitics.
The margin of 35% buys long-wire buffers that cost setup, area and the
hold repair, and the keep-outs add the closest packing. The flow now has
neither: ``flow/nlc_top/detail.tcl`` places no keep-outs, and
``flow/nlc_top/global_route.tcl`` repairs with a slew margin of 25%, which
covers a ratio of 1.33 between routed and estimated slew (the last run's
median was 1.18, its worst 1.44), and leaves the rest to the ECO stage.

The last trial went on into detailed route on 14 threads for 5 passes:

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - last run
     - 16,958
     - 4,664
     - 4,281
     - 882
     - 376
   * - closure run
     - 18,912
     - 8,112
     - 8,009
     - 4,692
     - 4,164
   * - trial, no keep-outs, 25%
     - 17,104
     - 5,892
     - 5,680
     - 1,859
     - 1,220

After the fifth pass 1,074 of its 1,220 violations lay in one 20 um square
of the spine, x 100 to 120 um, y 80 to 100 um, at the east end of the first
tile column. Its bin at x = 100 um holds 77.6 um2 of cells in about 86 um2
of rows at global route. So the trial routes three times better than the
closure run and three times worse than the last run, and the rest is that
one crowded spot. Not run: the trial's further passes, its ECO and any
sign-off.

In that square stood 48 of the spine's repeaters. Every scan net of a tile
column put its repeaters at the same fractions of its length, so the
nets of the east tiles stacked 48 BUFx12f cells in one 10 um bin at
x = 110 um. ``flow/nlc_top/detail.tcl`` now spaces them at most 60 um
apart, shifts each net's repeaters towards its source by a phase of its own
(up to 17.5 um), and uses BUFx4f, since in functional mode these paths are
false for setup. A fourth trial from the scan stage (8 threads) with that
and the 25% margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - 25% trial
     - with the repeaters spread
   * - spine buffers in the busiest 10 um bin
     - 48
     - 21
   * - cells in the square x 100 to 120 um, y 80 to 91 um
     - 153 um2
     - 145 um2
   * - setup SS, hold FF at global route
     - -0.7 ps, +10.5 ps
     - -6.1 ps, +6.4 ps
   * - utilization at global route, slew misses
     - 63.0%, 0
     - 62.8%, 0

The square is 5% lighter. It was not routed.

The release run (``runs/2026-12-26-top-release-run.rst``) routed this flow to 0 violations.
