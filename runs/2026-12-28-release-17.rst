Layout of the present RTL, second run: LMS sums by floorplan half and mapped on their own
=========================================================================================

The build folder of the first run (``runs/2026-12-28-release-16.rst``) did
not survive, so both levels were built again from committed files, from
03:20 on 2026-12-28, with ``build`` a link to an empty cache folder and the
locked limits copied in. The stages were started one at a time with make,
in the order of ``make signoff``; times are of 2026-12-28, on 15 cores.

Tile
----

``make tile-final BUILD=build THREADS=8`` (03:20 to 03:50) and ``make
tile-views`` gave the tile of release 16 again, figure for figure:

.. code-block:: text

   6_final     func setup slow worst 16.8 ps, hold fast worst 2.9 ps (flow's own report)
   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run signoff/nlc_tile.toml -j 4 --record`` took 823 s and wrote the
same 14 figures to ``runs/signoff.csv`` as before (setup +16.8 ps, hold
+5.7 ps, 3,492.6 um2, 13.5 mW), so the file is unchanged.

On the final tile, ``make check-loads`` (LOADS PASS, most loads of a
datapath register 16, 0 over), ``make check-vt-tile`` (0.0% SLVT), ``make
check-utilization-tile`` (FLOORPLAN PASS) and ``make stage-slack`` (stage 9
worst in setup at +16.8 ps, the input pin registers worst in hold at
+5.7 ps) passed.

Top synthesis
-------------

A first placement of the top on the RTL of ``ed94473`` with the sums
regrouped (below) stood at -43.9 ps setup, on the same two kinds of path as
the routed top of release 16: ``u_lms.snapshot`` into ``u_lms.half_sum``
(28 cells deep) and ``u_lms_error.window`` into ``u_lms_error.far_sum``. The
placed paths were cell delay, not wire. Timing the synthesized netlists on
gate delays alone (OpenROAD, the kit's SS views, no wires) gave:

.. list-table:: Gate-only setup of the synthesized top, SS
   :header-rows: 1

   * - Netlist
     - ``u_lms`` sums
     - ``u_lms_error`` sums
     - own cell area (scan flops)
   * - flat (ABC maps the whole top at once)
     - -68.2 ps (``half_sum[0][48]``)
     - -51.6 ps (``far_sum[15]``)
     - 3,221.5 um2, 23,001 cells
   * - ``nlc_lms`` and ``nlc_lms_error`` kept as modules
     - +349.5 ps (``half_sum[0][49]``)
     - +95.1 ps (``far_sum[15]``)
     - 3,271.4 um2, 23,426 cells

With the modules kept (commit ``e3d2c9f`` and its config line) the top
starts at 60.1% of its placeable area, within the floorplan check's 59%
(+-2). The sums were also regrouped so that each first sum takes four tiles
of one half of the die (tiles 0, 1, 4, 5 and 2, 3, 6, 7) where it took one
row across the whole die; the result is the same (bench 16 of 16).

A rewrite of the error filter that fed each window sample into the sums on
its own, without the pair sums, was tried and dropped: it added 394 cells
and 55 um2 in synthesis.

Top layout
----------

``make top-final BUILD=build THREADS=10`` from 03:54:

.. code-block:: text

   3_place     cells 27297, cell area 3603.0 um2, utilization 64.5%, setup WNS 18.4 ps, hold WNS 18.9 ps
   4_cts       cells 29028, utilization 68.8%, func setup slow worst 11.1 ps, hold fast worst 1.8 ps; 12 tile pin buffers, 9 axi_clk delay buffers
   5_1_groute  global route overflow 0, cells 29729, cell area 3948.4 um2, utilization 70.7%, func setup slow worst 3.2 ps, hold fast worst 9.7 ps
   5_2_route   1 violation after 16 passes (rip-up round: 2, its input kept), 6,525 s on 10 threads

The one router violation is a short on M3 between
``u_coef_delay.coef_data[30]$_DFF_P__clone1_QN`` and VDD at (135.45, 84.22)
um, in the spine spot where release 16 had 22 of its 23. On the extracted
wires of ``5_2_route``:

.. code-block:: text

   router violations 1
   func  setup slow worst    -39.0 ps  tns    -103.7 ps
   func  hold  fast worst     -2.3 ps  tns      -2.4 ps

The worst setup path runs inside the ring ``u_ring2``
(``stage1_shift[1]`` to ``ring_word[18]``). Its launch clock arrives 130 ps
after the capture clock, one branch of the register tree
(``clkbuf_3_0_0_core_clk_regs``) taking 109.3 ps where its neighbour takes
42.5 ps, and its data pass three buffers of 70 to 115 ps each on one fanout
net. The LMS error filter follows at -9.2 ps (``near_sum[15]``) and -8.9 ps
(``far_sum[12]``). The worst hold is the pass-through input register
``u_pass_a.stage_data[80]`` from ``peer_in_data[80]``.

.. image:: nlc_top_release17_route.png

The routed top (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``
on ``5_2_route.odb``), flip-flops red, other cells blue.

ECO stage
---------

``5_3_eco`` (from 06:11, 14 threads) started from setup -39.0 ps, hold
-2.3 ps, 42 slew violations and the one router violation. Its repair on
placement estimates changed 101 cells and 254 nets and estimated setup
+11.1 ps and hold +10.0 ps; every signal net was then routed again, to 0
router violations. On the extracted wires:

.. code-block:: text

   ECO cells 101, nets 254, router violations 0 (routed database 1)
   func  setup slow worst    -54.9 ps  tns     -70.0 ps
   func  hold  fast worst     -2.1 ps  tns      -2.1 ps
   31 slew violations

The repair left the ring path untouched (the same cells, the same late
launch branch), since on its estimates the path met; extracted, it read
-54.9 ps. The LMS error filter's sums followed at -6.7 ps.

Skew stage
----------

``5_4_skew`` resized two core_clk branches for the port skew
(``clkbuf_5_0_0`` and ``clkbuf_3_0_0`` to BUFx16f, the latest port register
from 57.4 to 36.3 ps after the mean), which is also the late launch branch
of the ring path, and put 11 buffers ahead of 7 capture registers:

.. code-block:: text

   Skew: u_ring2.ring_word[18]$_SDFF_PP0_/D -43.1 ps -> 19.0 ps with 4 buffers, room left 129.9 ps, scan input hold -29.7 ps
   Skew: u_lms_error/far_sum[12]$_DFF_P_/D -6.7 ps -> 24.6 ps with 2 buffers, room left 93.0 ps, scan input hold 14.5 ps
   Skew: 15 new, resized or moved cells, 22 changed nets; estimated setup 10.4 ps, hold 5.5 ps, 31 slew violations

The route of the changed nets stopped once on ``DRT-1231`` (no access point
on ``u_lms_error/_3613_/A``; that net's wires were taken off and the route
started again, 1,027 s lost). It then stayed at 33 violations from its
fourth pass on (9 shorts, 10 metal spacing, 7 cut spacing, 7 end-of-line),
spread over the spine from x 42 to 302 um, and its rip-up round of 24 nets
ended at 33 too. So the stage handed its input on unchanged:

.. code-block:: text

   SKEW NOT APPLIED: the route of the changed nets left 33 router violations against 0 on the input (build/nlc_top/reports/5_4_skew_drc.rpt), so the input is handed on unchanged

``5_5_slew`` started at 08:09 on that database (setup -54.9 ps). The top's
sign-off, flat timing and slew, the scan shift simulation and the top's own
checks had not run on this RTL when this was written, and the top's setup
and hold misses stand.

The slew stage read its input's router violations from the skew stage's
report, which still held the 33 of the failed route, while the database
handed on had 0 (``Slew round 1 input: setup -54.9 ps, hold -2.1 ps, 31
slew violations, 33 router violations``). So this run of the slew stage
would keep a route with up to 33 violations. Commit ``49085cd`` makes a
stage that hands its input on also hand on the input's violations report.

Slew stage
----------

Round 1 changed 30 cells and 62 nets, and their route ended at 0 router
violations:

.. code-block:: text

   Slew round 1 result: setup -54.9 ps, hold -2.1 ps, 31 slew violations before, setup -54.9 ps, hold 5.4 ps, 2 slew violations after

Round 2 changed 2 cells and 4 nets, again routed to 0 violations:

.. code-block:: text

   Slew round 2 result: setup -54.9 ps, hold 5.4 ps, 2 slew violations before, setup -54.9 ps, hold 5.4 ps, 1 slew violations after

So the top after two slew rounds is routed with 0 router violations, hold
+5.4 ps at FF and one slew violation, and misses setup at SS by 54.9 ps on
the ``u_ring2`` path. A third round (from ``Slew round 3 input: setup -54.9
ps, hold 5.4 ps, 1 slew violations, 0 router violations``) was routing when
the session ended. The top's final stage, its sign-off, flat timing and
slew, the scan shift simulation and the top's own checks were not run on
this RTL.
