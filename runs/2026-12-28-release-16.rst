Layout of the present RTL: tile signed off, top in progress
==========================================================

``make signoff`` ran in the working checkout from 00:28 on 2026-12-28, with
``build`` a link to an empty cache folder and the locked limits copied in
(commit ``162ace3`` for the flow; the RTL is that of ``ed94473``). It rebuilt
both levels from synthesis. Times are of 2026-12-28, on 15 cores, the top's
layout at 10 threads.

Tile
----

The first tile run of the session, on the RTL before the review, missed
setup at placement (-42.6 ps, stage 7's second product) and stopped in
global route with ``GRT-0228`` (an edge usage of 65535) during the repair.
It was stopped for the review's RTL change anyway. The run on the final RTL
placed at +7.5 ps and routed without trouble:

.. code-block:: text

   4_cts       func setup slow worst      6.7 ps, hold fast worst 6.4 ps
   5_1_groute  global route overflow 0, func setup slow worst 0.1 ps
   5_2_route   0 violations after the router's passes
   6_final     func setup slow worst 16.8 ps, hold fast worst 2.9 ps (flow's own report)

The sign-off (``signoff run signoff/nlc_tile.toml -j 4 --record``, 793 s):

.. code-block:: text

   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Tile sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS / TT / FF (ps)
     - +16.8 / +141.7 / +178.8
   * - hold, func, SS / TT / FF (ps)
     - +21.5 / +14.1 / +5.7
   * - setup, shift, SS (ps)
     - +7,532.5
   * - placed cells, cell area, utilization
     - 27,435, 3,492.6 um2, 65.1%
   * - synthesized cells
     - 25,260
   * - power at the workload, IR drop
     - 13.5 mW, 0.27% (1.92 mV)
   * - coverage, mutants
     - 100% lines and branches; 30 of 30, 18 of 20 control

The worst hold at FF is an input pin register (``coef_data[46]`` to
``pin_coefficient[46]``), 5.7 ps, against 8.9 ps on release 1.5's tile.
``make stage-slack`` gave stage 9 (``stage9_low``) as the worst setup at
+16.8 ps and stage 7 at +27.7 ps; it had first stopped on 48 registers in no
group, the new stage 11 basis registers, and passed once they joined stage
11. ``make check-loads`` (most loads of a datapath register 16, none over),
``make check-vt-tile`` (0% SLVT), ``make check-utilization-tile`` and ``make
xcheck`` passed on the final tile.

.. image:: nlc_tile_release16.png

The routed tile (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``),
flip-flops red, other cells blue, pins on the south edge.

Top
---

The top started from 59.0% of its placeable area. Its clock tree stopped
once, in a trial build beside the tile, with ``axi_clk still 20.0 ps ahead
of core_clk after 10 buffers``: the core_clk registers' mean arrival was
391.4 ps at SS against axi_clk's 150.6 ps before the loop, and each BUFx12
at axi_clk's root adds about 22 ps. The loop may now add 16, and the trial
took 11. In the real run:

.. code-block:: text

   3_place     cells 27029, cell area 3571.8 um2, utilization 64.0%, setup WNS 5.7 ps, hold WNS 18.8 ps
   4_cts       cells 28789, utilization 68.3%, func setup slow worst -17.0 ps (TNS -53.7), hold fast worst 6.0 ps; 8 tile pin buffers, 9 axi_clk delay buffers
   5_1_groute  global route overflow 0, utilization 69.9%, func setup slow worst -47.7 ps (TNS -357.9), hold fast worst 11.8 ps

On placement parasitics the worst setup paths of the routed-globally top run
from the LMS snapshots into the first sum (``u_lms.snapshot[1][25]`` to
``u_lms.half_sum[0][50]``, -25.6 ps), a four-operand add of 26 bits. With
one word in 16 the snapshots hold at most 18 bits and the sum 21 (*Boylebrook-
NLC design review*, R24), so a narrower sum is the RTL remedy if the ECO
stage's repair does not close them.

The detailed route then ended with 23 router violations after 16 passes
and its rip-up round (the round's input was kept), 22 of them in one spot
of the spine at x 129 to 133 um, y 84 to 88.5 um, among dense logic and
``u_axi_regs`` and ``u_coef_delay`` cells. On the extracted wires setup at
SS was -53.3 ps (TNS -406.5 ps) and hold at FF +1.8 ps, with the same LMS
sums worst and the LMS error filter's ``far_sum`` at -7 ps.

The ECO stage's first run took setup only to -27.1 ps in its repair and
then stopped in legalization with ``DPL-0036``: one resized repeater of its
117 changed cells found no site within 50 x 20 um. A second run, with the
legalization retry of commit ``0517b87``, was cut off when the machine
stopped, and the build folder did not survive. So the top's ECO, skew and
slew stages, its sign-off, flat timing and slew, the scan shift simulation
and the top's own checks did not run on this RTL in this release run.
The next run (``runs/2026-12-28-release-17.rst``) starts again from
synthesis with the LMS sums changed.
