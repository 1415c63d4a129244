Top static IR drop: the head's power grid
=========================================

The sign-off of the last clean-checkout run (``runs/2026-12-25-release-to-gds.rst``)
gave the top's static drop as::

    ir:drop/VDD  60.6% (424 mV)   limit 2.0%
    ir:drop/VSS  53.5% (375 mV)

at 232.0 mW. Every node over 100 mV lay in the head below y = 90 um, and
east of x = 45 um the worst was 65 mV, so the budget was not the problem.

Diagnosis
---------

We rebuilt the grid of that layout in a scratch session, applied the
sign-off's instance powers and fed only the bump points of
``signoff/nlc_top.bumps.toml`` on M9 with the kit's sheet resistances.
This analysis gave 60.61% and 53.50%, the sign-off's figures, so it served
to judge changes before a layout run.

The worst nodes sat on the M1 rails of rows 301 to 329 (y 81.27 to
89.1 um), with the drop falling smoothly east along each rail to 63 mV at
x = 45 um. Each of these rows is two rows that abut at the head's east
edge (x = 44.5 um), and pdngen placed M1 to M2 vias only on the east
piece. The 44 um of M1 rail in the head then hung on the spine's end of the
row.

.. image:: nlc_top_ir_head_before.png
   :width: 300

With those vias in place the drop was still 18.6% (VDD) and 20.7% (VSS),
because the grid was too weak for the head's current of about 143 mA a
rail (eight ring SRAMs at 15.6 mA, the kernel store at 7.1 mA, 10.9 mA of
logic). Each ring SRAM had one 0.12 um M5 strap per net over it, so two V4
cuts per M4 supply pin, and six two-cut V5 arrays carried 15.6 mA. M8 and
M9 at 1.6 um on a 21.6 um pitch covered 7.5% of the head per net.

Fix
---

``flow/nlc_top/pdn.tcl`` joins every pair of abutting rows before the grid
is built, gives the ring SRAMs M5 straps of their own at a 1.08 um pitch
(14 to 16 V4 cuts per pin), and widens the upper layers: M7 to a 5.4 um
pitch, M8 to 2.0 um on 6.0 um, M9 to 3.2 um on 8.4 um. The plan derives the
sizes (*Boylebrook-NLC design plan*, Power grid and IR). The feed points
moved with the M9 straps (``make bumps``).

.. list-table:: Analysis of the last layout with its grid rebuilt
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (calibration)
     - 60.61%
     - 53.50%
   * - rows joined
     - 18.55%
     - 20.70%
   * - and ring SRAM straps
     - 16.91%
     - 19.72%
   * - and M8 2.0 um, M9 3.2 um at 10.8 um
     - 7.65%
     - 7.93%
   * - and M7 at 5.4 um
     - 6.26%
     - 6.74%
   * - final grid
     - 2.95% (20.6 mV)
     - 5.01% (35.0 mV)
   * - final grid, SRAMs at 5 mW and 2 mW
     - 1.63%
     - 2.39%

.. image:: nlc_top_ir_head_analysis.png
   :width: 300

The worst VSS node of the final grid lies at ring 0 in the south-west
corner of the head, about 45 um from the nearest VSS bump, and M8 is at its
widest there. M6 straps over the SRAMs gained 1.4 mV and were left out, to
keep M6 for the buses that leave the head.

The sign-off takes 10.9 mW for each ring SRAM: the 5 mW of the locked
``macro_mw`` is added to the SRAM model's own 5.9 mW, while the
requirements take 5 mW per ring macro for IR analysis. The last line of the
table shows the drop at the requirements' figure.

Not checked before the layout run: the new via arrays against the deck
(V4 onto 0.216 um M5 over the SRAM pins, V5 to M6), and the routing cost of
the denser M7. One or two M4 pins per net of each ring SRAM, where two
SRAMs are stacked, get no via, since pdngen stops the two macro grids' M5
short of that edge.

Where the remaining drop lies
-----------------------------

Two further analyses of the same layout, with the same powers and feed
points, split the final grid's drop by layer:

.. list-table:: Analysis of the last layout, final grid and two probes
   :header-rows: 1

   * - Grid
     - VDD, sign-off's power
     - VSS, sign-off's power
     - VDD, 5 mW and 2 mW
     - VSS, 5 mW and 2 mW
   * - final grid
     - 2.95%
     - 5.01%
     - 1.63%
     - 2.39%
   * - and M7 straps of 1.2 um on 3.2 um over each ring SRAM
     - 2.72%
     - 4.45%
     - 1.63%
     - 2.26%
   * - final grid, M8, M9, V7 and V8 without resistance (probe)
     -
     - 1.18%
     -
     - 1.18%

With M8 and M9 taken as ideal, VSS falls from 5.01% to 1.18%, and the
worst node is then no longer at the ring SRAMs. So about three quarters
of the VSS drop lies in the lateral path on M8 and M9 from the ring
SRAMs to the nearest VSS bumps, 45 to 60 um away across the
checkerboard, and not in the vias or the SRAM straps. M8 and M9 are
already 67% and 76% covered by the two nets, so they cannot widen much
further. Denser M7 over the SRAMs, the only layer left below them
with the same sheet resistance, gained 11% (4.45%) and would close M7
over the ring columns to signals; it is not in the flow. At the
requirements' power the best of these grids stays at 2.26% VSS, above
the top's 2.0%.

Result
------

The closure run built the new grid (``runs/2026-12-26-top-closure-run.rst``),
and ``check_power_grid`` found every shape of both nets connected at
detailed placement.
Its detailed route was stopped. The release run
(``runs/2026-12-26-top-release-run.rst``) routed a top with this grid, and
its sign-off gave::

    fail drop/VDD: 2.9051 % (at most 2), 20.3 mV at u_ring1.u_sram.u_low (4.396, 50.832)
    fail drop/VSS: 4.936 % (at most 2), 34.6 mV at u_ring0.u_sram.u_low (4.396, 16.848)

close to the analysis of the old layout (2.95% and 5.01%), at the same
nodes. The drop fell from 60.6% and 53.5%, but the top's ``ir:drop``
stays open in ``signoff/pending``.
