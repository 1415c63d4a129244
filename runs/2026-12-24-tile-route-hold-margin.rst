Tile routing with the larger hold margin
========================================

The tile's hold repair now keeps 20 ps after the clock tree and 15 ps at
global route (10 and 5 before), because hold inside a tile reads a few ps
worse in flat timing of the top than in the tile alone. The run is
``make tile-final`` in the project build, on the flow of commit ``74a7de1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Shift hold FF (ps)
     - Note
   * - clock tree, before (``tile-place-four-terms``)
     - +6.5
     - +7.2
     -
     -
   * - clock tree, this run
     - +6.6
     - +17.4
     - +17.4
     - 2,245 clock pins, worst clock pin slew 31.4 ps
   * - global route, first try (adjustment 0.25)
     -
     -
     -
     - stopped: 30 overflow on M3 and M5 along the south edge
   * - global route, adjustment 0.15
     - -0.4
     - +15.5
     - +15.5
     - 0 overflow

The first global route stopped with the router's own error:

.. code-block:: text

   M3              191295         94993           49.66%             0 /  1 / 18
   M5              141085         18308           12.98%             0 /  1 / 11
   Total           616594        195208           31.66%             0 /  3 / 30
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested cell in the report lies within 6 um of the south edge, among the
``feed_data`` pins, their capture registers and the added hold buffers,
while the tile as a whole used a third of its tracks. A layer adjustment of
0.15 routed it with no overflow.

Detailed routing then converged far more slowly than the earlier routing of
the same tile with the smaller margins (0 violations after 9 router passes,
``tile-route-four-terms``). Its violation counts per pass, from the log:

.. code-block:: text

   9268 2490 2144 816 516 304 245 213 136 130 99 84 29 28 28 27
   26 26 25 20 16 16 17 7 7 7 7 6 6 6 4 4

Detailed routing reached 0 violations after about 40 passes and 10,012 s
(2 h 47 min on 8 threads, 11.7 GB peak), against 0 in 9 passes before. The
crowded pin band is the place to look for the next run: wider spacing of the
south-edge pins or a placement blockage band in front of them would give the
hold buffers room. Not tried yet.

.. list-table::
   :header-rows: 1

   * - Final tile (extracted, flow report)
     - Slow
     - Fast
   * - func setup (ps)
     - +16.0
     - +162.2
   * - func hold (ps)
     - +39.2
     - +12.9
   * - shift hold (ps)
     - +35.3
     - +12.9

Clock pins 2,245, worst clock pin slew 35.0 ps. The own checks on the final
tile: LOADS PASS (most 16 on a datapath register, 61 exempt control
registers over 16), utilization 66.5% against a ceiling of 72.0%, SLVT 0.0%
of 29,116 cells, SCAN PASS (4 chains of 561 to 562 flops).
The dense band along the south edge of the routed tile holds the pin
registers and their hold buffers (``nlc_tile_final.png`` now shows the tile of
``tile-hold-buffer-cells``).

A whole ``signoff run signoff/nlc_tile.toml --record`` on this tile (not a
clean checkout) ended:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 118 s
           fail slew/func/FF: 21 pins over; worst terms[2].u_term/stage5_order$_DFF_P_/SE 0.3436 ns (at most 0.32), ...
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row nlc_tile:record: remove the row
   SIGNOFF FAIL nlc_tile (not signed off): 25 passed; failed: electrical, record; ...

Its figures: setup +16.0 ps (func SS), hold +12.9 ps (FF, both modes), clock
latency 187.9 ps and skew 31.9 ps at SS, clock slew 27.5 ps, 15.5 mW, IR drop
0.26%. The record failed only on the stale pending row, which is removed,
and ``runs/signoff.csv`` now holds the figures. The slew misses are on the
scan enable tree: the global-route stage ran ``repair_design`` with
``scan_en`` held at 0 by case analysis, so that net was never repaired. The
stage now frees ``scan_en`` for the repair, as the top's placement does; the
tile has not been routed again with it.

A design-rule repair on the routed database (``repair_design`` with
``scan_en`` free, in a scratch build) reported ``[INFO RSZ-0034] Found 5 slew
violations.`` and changed no cell. The worst net, ``net2916``, is driven by
one ``BUFx24_ASAP7_75t_L`` with 76 loads and 94 fF, so a larger driver does
not exist and the net must be split. Whether the freed repair at global route
splits it is not known until the tile is routed again.
