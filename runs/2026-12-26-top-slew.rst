Top slew on the spine's long and high-fanout nets
=================================================

The last clean-checkout sign-off (``runs/2026-12-25-release-to-gds.rst``)
gave 101 pins over the 320 ps slew limit at SS (81 at FF, 46 at TT), the
worst 423.3 ps at ``_28961_/A1`` on ``net6512``.

Diagnosis
---------

The sign-off's electrical report names 50 nets, in three groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Pins
     - Cause
   * - broadcast buses to the tiles (``feed_data``, ``tile_select``, ``tile_order``) and their repair buffers
     - 41
     - 41
     - drivers loaded by 230 to 450 um of routed wire
   * - ``net6512`` (the input shift enable, 70 loads over 127 um) and a scan enable leaf (75 loads over 62 um)
     - 2
     - 47
     - wire resistance: the drivers' own slew is 162 and 36 ps, the far loads reach 423 and 350 ps
   * - point-to-point nets of 94 to 167 um
     - 7
     - 13
     - drivers too small for the wire

Compared with the global-route estimate on which the flow repaired, the
routed load and driver slew came out 1.18 times larger at the median and
1.44 times at the most, and the far-end slew of the two resistive nets 1.69
to 1.81 times. The flow's slew margin of 20% covers a ratio of 1.25.

Fix
---

``flow/nlc_top/detail.tcl`` sets a fanout limit of 48 ahead of the
placement repair, which splits the resistive nets into trees by placement
(302 buffers in 96 nets at detailed placement in this run), and
``flow/nlc_top/global_route.tcl`` repairs with a slew margin of 35% (a ratio
of 1.5). At global route the first repair then inserted 472 buffers in 442
nets and resized 623 cells, against 201 and 383 with 20%.

The cost is area: the top reached 63.9% of its rows at global route
against 61.0% in the last run, over the plan's ceiling of 62.4% (with the
tree's port alignment and the hold repair).

A gap that the sign-off does not show: the tile's view sets no transition
limit at its input pins, and at SS 344 nets reach more than 320 ps at a
tile pin in the last run (829 ps at worst, ``u_tile0/feed_data[15]``). The
tile's input timing comes from its view's fixed input tables, so these
slews are timed only by the flat run.

Result
------

At global route the closure run read 27 pins over the limit on estimated
parasitics, 14 of them the inputs of ``axi_clk`` leaf buffers (355 to
393 ps) on one net of the tree (``runs/2026-12-26-top-closure-run.rst``).
The extra buffers also crowd the spine where the buses leave the head,
which stopped the detailed route. After the trials of that record the
flow repairs with a margin of 25% and keeps the fanout limit, and at
global route the trial read no pin over the limit. No sign-off has judged
the slew since.

Release run
-----------

The release run (``runs/2026-12-26-top-release-run.rst``) routed a top with the 25% margin and the fanout
limit. Its sign-off read 39 pins over 320 ps at SS (worst 353.5 ps at
``_18200_/Y``), 17 at TT and 23 at FF, against 101, 46 and 81 pins (worst
423.3 ps) in the last sign-off. The ECO stage's design-rule repair on the
routed wires put 25 buffers on 90 spine nets, whose route then stood at
1,574 router violations, so the ECO stage now repairs timing only. The
item stays open in ``signoff/pending``.
