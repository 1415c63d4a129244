Tile hold repair with hold buffer cells
=======================================

With the scan enable tree split at global route, the tile's detailed route
held 11 violations from its 36th pass to its 45th and did not finish
(``tile-scan-enable-split``). We ran the same route again with a violation
report every four passes. All 1,547 violations after the fourth pass lay in
the bottom 10 um of the tile, 958 of them in the bottom 5 um, where the
pins, their capture registers and the hold buffers sit:

.. code-block:: text

   y 0.0-  2.5 cells  1087 regs  171 util  82.8%
   y 2.5-  5.0 cells  1190 regs  230 util  93.5%
   y 5.0-  7.5 cells  1507 regs   91 util  88.3%
   y 7.5- 10.0 cells  1372 regs   83 util  82.0%
   y 10.0-12.5 cells  1011 regs   52 util  62.7%

Of the 3,438 hold buffers, all BUFx2, 1,943 stood in that band. Most of
them pad short register-to-register paths of the feed pipeline, which the
20 ps hold margin (``tile-route-hold-margin``) makes long, and about 540
pad the inputs, whose 0 ps hold budget already leaves out the clock-to-output
delay of the top's launching register.

Two changes went into the clock-tree and global-route stages:

- Hold repair may use the kit's hold buffers (HB cells). One HB4xp67 gives
  the delay of several BUFx2 in 0.102 um2 against 0.073 um2.
- The inputs keep 5 ps of the margin. Their minimum delay is raised by the
  rest of the margin for the repair and put back after it.

The input change was tried on its own in a scratch build first, and then
both together. Both scratch builds ran from the same placement at
4 threads, and the project build at 8 threads gave the same global route.

.. list-table::
   :header-rows: 1

   * - Global route
     - Before (project build)
     - Inputs only
     - Inputs and HB cells
   * - hold cells
     - 3,438 BUFx2
     - 2,900 BUFx2
     - 1,767 HB4xp67, 2 BUFx2
   * - of them in the bottom 10 um
     - 1,943
     - 1,519
     - 777
   * - rows 5 to 10 um full
     - 88.3%, 82.0%
     - 81.1%, 72.3%
     - 68.7%, 69.2%
   * - routing demand (M2 to M5)
     - 202,286
     - 187,721
     - 177,231
   * - M4 and M5 demand
     - 18,865 and 16,840
     - 14,702 and 11,278
     - 11,703 and 8,748
   * - overflow
     - 0
     - 0
     - 0
   * - setup SS, hold FF (ps)
     - +1.3, +15.1
     - +0.9, +5.0
     - +4.1, +5.1

The worst hold at FF is now on the inputs, at the 5 ps that they keep. The
bottom 5 um stays 83 to 89% full: it holds the 401 capture registers and
the input buffers, which no hold setting moves.

One side effect: the shift-mode hold repair puts hold cells on scan enable
nets, and an HB4xp67 drives eight SE pins of ``net4714`` with a slew of
250.2 ps on placement parasitics (130.5 ps before, with BUFx2). That is
under the sign-off limit of 320 ps, but closer to it.

Detailed route (project build, 8 threads), violations after each pass:

.. code-block:: text

   before:  10787 3785 3381 1889 1547 1247 1143 998 718 614 ...
            13 13 13 11 11 11 11 11 11 11 (passes 36 to 45, stopped)
   now:     6738 978 568 22 1 1 0

The route finished with 0 violations after seven passes in 2,304 s (9.3 GB
peak), against no finish in about 4 h before. Flow reports of the routed
tile (extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Routed tile
     - Slow (ps)
     - Fast (ps)
   * - func setup
     - +16.5
     - +175.1
   * - func hold
     - +14.7
     - +7.1
   * - shift hold
     - +14.7
     - +7.0

Clock pins 2,245, worst clock pin slew 34.4 ps, at most 16 loads on a
datapath register.

Sign-off
--------

The first whole ``signoff run signoff/nlc_tile.toml --record`` on this tile
(project build, not a clean checkout) failed only on the pending row of the
old scan enable slew miss, which no longer failed, so the row was removed.
The next whole run, without ``--record``, ended::

   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ns)
     - SS
     - TT
     - FF
   * - func setup
     - 0.0165
     - 0.1326
     - 0.1749
   * - func hold
     - 0.0165
     - 0.0129
     - 0.0089
   * - shift setup
     - 7.429
     - 7.564
     - 7.638
   * - shift hold
     - 0.0165
     - 0.0129
     - 0.0088

The worst func hold is an input (``coef_data[35]`` to its capture
register), as the repair intended. Power 14.77 mW at TT on the workload, IR
drop 0.27% (VDD) and 0.22% (VSS) against 1%, clock slew 26.9 ps at TT
against 60 ps, port register skew 15.1 ps at SS against 47.1 ps, cell area
3,544.9 um2 (65.6% of the rows). The own checks on the final tile: LOADS
PASS (at most 16 on a datapath register), utilization 65.6% against a
ceiling of 72.0%, SLVT 0.0% of 27,605 cells, SCAN PASS (4 chains of 561 to
562 flops).

The top has not yet been built on this tile. Its inputs now keep less hold
margin, so the top must give more hold delay at the tile pins; flat timing
of the top with this tile will show whether the 5 ps kept by the inputs is
enough.
