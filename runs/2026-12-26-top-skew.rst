Top second ECO stage: capture clocks delayed at the spine's feed registers
==========================================================================

After the ECO stage of release 1.1 (``runs/2026-12-26-top-eco-reroute.rst``)
the routed top still missed setup at SS by 51.5 ps at three endpoints, port
skew of ``core_clk`` at SS by 9.3 ps, and the slew limit at 58 pins. This
run adds a second stage on the routed database, ``5_4_skew``
(``flow/nlc_top/skew.tcl``), whose changes are small enough that only the
changed nets are routed again, while every other net keeps its wires and
guides.

Diagnosis
---------

The three setup misses run from the head to feed registers at the east end
of the spine. Read on the ECO stage's database with its extracted
parasitics at SS (late arrivals):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Launch clock
     - Capture clock
     - Capture register, setup of its outputs / hold of its data input
   * - ``u_ring3.stage1_shift[1]`` (x = 40 um) to ``u_ring3.ring_word[90]`` (x = 271 um)
     - -51.5 ps
     - 413.6 ps
     - 351.2 ps
     - +674.5 ps / +242.1 ps
   * - ``u_input_window.word_count[6]`` (x = 34 um) to ``u_ring2.ring_word[47]`` (x = 276 um)
     - -51.4 ps
     - 459.4 ps
     - 351.0 ps
     - +674.1 ps / +184.0 ps
   * - ``u_ring3.stage1_shift[1]`` to ``u_ring3.ring_word[95]`` (x = 222 um)
     - -29.6 ps
     - 413.6 ps
     - 369.3 ps
     - +623.3 ps / +215.2 ps

The register tree's west half reaches its level-5 buffers at 366 to 421 ps,
its east half at 307 to 331 ps, so every path from the head to the east
spine loses 60 to 110 ps of clock. Every leaf within 30 um of these feed
registers arrives at 343 to 376 ps, so moving a register to another leaf
gains nothing. Their own outputs and their data inputs have hundreds of ps
to spare, though, so a later clock at these registers alone gives the path
the time back.

The two port registers over the port skew limit, ``u_ring2.joined[93]``
and ``joined[94]`` in the head's south-west corner (437.6 and 441.1 ps
against a mean of 381.3 ps, midpoint of early and late at SS), hang on
leaves of ``clkbuf_5_0_0_core_clk_regs``, which drives 11 leaves over 70 um
from (10.9, 36.7) um. All leaves within 30 um of them arrive 466 to 474 ps
(late), so again no leaf is earlier. Each BUFx12 on their path from level 2
to level 5 drives 9 to 14 loads over long wires; one size up (BUFx16f) at
``clkbuf_5_0_0`` took 11.5 ps off the late arrival at ``joined[93]`` and at
``clkbuf_3_0_0`` 12.2 ps, in a trial on the extracted parasitics.

Fix
---

The new stage loads the ECO stage's database and its extracted parasitics
(changed nets get placement estimates), starts an incremental global
route, and then:

1. Port skew. For the ``core_clk`` port register latest after the mean
   (registers on a path from an input port or to an output port, 550 of
   both clocks by this count), the clock buffers on its path are tried one
   size up, and the one that brings it closest to the mean is kept, until
   it is within the skew limit less 10 ps. A port register that far before
   the mean gets a BUFx2 in front of its clock pin. Late arrivals at SS
   stand in for the sign-off's midpoint of early and late, and lie at least
   as far from the mean.
2. Capture clocks. Each register endpoint whose setup slack lies below the
   10 ps margin, and that is no port register, gets BUFx2 cells in front of
   its clock pin one at a time, while the setup of its outputs and the hold
   of its data input in both modes stay above the margin plus one buffer.
3. Hold repair in both modes with a 5 ps margin, mainly for the delayed
   registers' scan inputs.
4. Legalization with every unchanged cell locked, then the wires of the
   changed nets come off, the incremental global route ends, and the
   router runs its passes and rip-up round with every other net's wires
   in place. A route that leaves more violations than the input had hands
   the input on.

The stage log of the committed script (``e347d38``)::

    Skew input: setup -51.5 ps, hold 6.0 ps, 58 slew violations, 0 router violations
    Port skew: u_ring2.joined[93]$_DFF_P_ 61.2 ps after the mean (late arrivals at SS)
    Port skew: clkbuf_5_0_0_core_clk_regs to BUFx16f_ASAP7_75t_L, 61.2 ps -> 49.8 ps
    Port skew: clkbuf_3_0_0_core_clk_regs to BUFx16f_ASAP7_75t_L, 49.8 ps -> 39.7 ps
    Port skew: clkbuf_2_0_0_core_clk_regs to BUFx16f_ASAP7_75t_L, 39.7 ps -> 32.5 ps
    Port skew: u_lms.snapshot[1][63]$_DFF_P_ delayed by 1 buffers, 27.6 ps before the mean
    Skew: u_ring2.ring_word[47]$_SDFF_PP0_/D -28.5 ps -> 19.9 ps with 3 buffers, room left 148.2 ps, scan input hold -14.0 ps
    Skew: u_ring3.ring_word[90]$_SDFF_PN0_/D -52.8 ps -> 25.8 ps with 5 buffers, room left 191.6 ps, scan input hold -47.9 ps
    Skew: u_ring3.ring_word[95]$_SDFF_PN0_/D -31.0 ps -> 17.4 ps with 3 buffers, room left 184.6 ps, scan input hold -1.3 ps
    [INFO RSZ-0032] Inserted 4 hold buffers.
    Skew: 19 new, resized or moved cells, 27 changed nets; estimated setup 16.2 ps, hold 7.7 ps, 58 slew violations
    ECO step detailed_route          1283 s
    Skew cells 19, nets 27, router violations 0 (input 0)
    Skew result: setup -51.5 ps, hold 6.0 ps, 58 slew violations before, setup 17.7 ps, hold 1.1 ps, 58 slew violations after

The router went 157, 31, 15 and 0 violations in four passes. The faster
south-west branch also moved the launch of ``u_input_window.word_count``
earlier, so ``u_ring2.ring_word[47]`` needed three buffers where trial 1
needed four. Read with the clock arrival measure of the sign-off's ``sdc.tcl`` on the routed
database, the ``core_clk`` port registers then lay between 29.0 ps before
and 36.3 ps after the mean at SS.

Trials
------

All five ran on copies of release 1.1's ECO database (``5_3_eco.odb`` and
its SPEF, identical to the release build's) in the checkout's build
folder, on 14 threads, on 2026-12-26.

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes
     - Route
     - Result on the extracted wires
   * - 1: capture clocks and hold repair (margin 0) only
     - 12 buffers at 4 registers, 3 hold buffers; 15 cells, 22 nets
     - 55, 26, 24, ..., 0 violations, 1,605 s
     - setup +10.3 ps, hold +6.1 ps, port skew unchanged
   * - 2: as 1, with the south-west branch sized up and a repair of the
       design rules on the routed wires
     - 159 slew misses at 10 ps of margin, 28 cells resized and 24 buffers
       on 136 nets; one buffer over a tile found no row within 20 um
       (DPL-0036), and with 50 um allowed 69 cells and 136 nets changed
     - 1,261 violations 70% through the first pass; stopped
     - 
   * - 3: as 1, with the branch sized up, no design-rule repair
     - 11 buffers at 3 registers, 3 clock buffers sized up, 3 hold buffers;
       17 cells, 24 nets
     - 158, 83, ..., 0 in four passes, 1,883 s
     - setup +17.7 ps, hold -0.6 ps at ``u_ring3.ring_word[90]/SI`` (+1.7 ps
       estimated)
   * - 4: as 3, hold repair with 5 ps of margin (``caea833``)
     - 18 cells, 25 nets
     - 154, 15, 0, 0 in four passes, 1,368 s
     - setup +17.7 ps, hold +1.1 ps; in ``make signoff`` port skew at SS
       47.08 ps (``u_lms.snapshot[1][63]`` 47.1 ps before the mean), FLAT
       PASS
   * - 5: as 4, early port registers delayed, the step on ``core_clk``
       registers only (``e347d38``)
     - 19 cells, 27 nets
     - 157, 31, 15, 0 in four passes, 1,283 s
     - setup +17.7 ps, hold +1.1 ps

In trial 4 the sized branch moved the mean 2.8 ps earlier (381.3 to
378.5 ps), which left a register at the other end of the tree over the
limit by 0.03 ps. Trial 5 gives that register one buffer. The step had
also counted the ``axi_clk`` registers into ``core_clk``'s mean, which trial
5 no longer does; the same three buffers were sized.

Trial 2 is the slew fix that this stage does not make. The repair puts its
buffers along the long spine and head nets, some of them over the tiles,
and the route of that many long nets through the kept wires fails as the
ECO stage's first attempts did. The hold margin of trials 4 and 5 did not
hold either: the worst hold path after the route,
``u_coef_delay.delay_line[380]`` to ``u_coef_delay.coef_data[60]`` (a
clone), read +1.1 ps where the estimate gave at least +7.7 ps, since the
sized clock buffers' nets were estimated until their new route.

The ECO stage's own steps moved to ``flow/nlc_top/eco_procs.tcl`` in
``caea833``, with its commands and their order unchanged. Run again on
release 1.1's routed database up to its route, it printed the same sinks
moved, the same repair counts and the same estimate as attempt 5 of the
last run (91 cells, 205 nets, setup +13.1 ps, hold +10.1 ps, wires taken
off 24,343 nets), and was stopped there. So in the release clone the ECO
result of release 1.1 was kept under the stage's new checksum, and so was
the result of trial 5, whose script is the committed one, before ``make
signoff`` ran from the final stage on.

Flat timing's port reference
----------------------------

The flat timing of release 1.1 failed hold at FF at two input ports
(-0.7 ps at ``adc_data[95]``, -7.1 ps at ``scan_en``), which the top's
sign-off read at +4.2 ps and better. In the flat netlist the SDC's
``at_mean_arrival`` took the tiles' registers into its mean and chose
``u_tile7/terms[0].u_term/stage11_basis[0]/CLK`` as the reference, whose
hold arrival at FF lies 11.2 ps before that of the register that the top's
sign-off chooses. ``scripts/flat_timing.tcl`` (``40e766c``) now reads a copy
of the SDC in which that call takes the mean over the top's own registers,
and prints the chosen pin. On release 1.1's final netlists it chose the
sign-off's pins for both clocks at SS and FF, FF hold became +8.5 ps (func)
and +4.2 ps (shift), equal to the sign-off's, and setup at SS stayed at
-51.5 ps. ``make flat-timing-negative`` still fails the broken tile in all
eight copies ("FLAT NEGATIVE PASS hold fails at out_data[3]$_SDFF_PP0_/SI in
all eight copies"), and the reference proc stops with an error when no top
register is on the clock.

Sign-off
--------

``make signoff`` ran from the release clone at ``16fffd3`` from 21:08, with
the lock beside it. The layout stages up to the second stage were kept (see
above), so the final stage (174 s), the tile's sign-off on 4 cores
(1,086 s), the top's on 14 cores (1,383 s) and the own checks ran.

.. code-block:: text

   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nlc_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 17 passed, 0 failed

Setup, hold and port skew pass at every corner in both modes, and flat
timing passes (FLAT PASS, its port delays now counted from the registers
that the top's sign-off chooses). What the top still fails, from its log:

.. code-block:: text

   fail slew/func/SS: 58 pins over; worst _22137_/B 0.4521 ns (at most 0.32), _22087_/B 0.44 ns (at most 0.32)
   fail drop/VDD: 2.9061 % (at most 2), 20.3 mV at u_ring1.u_sram.u_low (4.396, 50.832)
   fail drop/VSS: 4.9364 % (at most 2), 34.6 mV at u_ring0.u_sram.u_low (4.396, 16.848)

Both stand in ``signoff/pending``. ``signoff run --release`` at both levels,
from 21:51 after ``make signoff`` had written ``runs/signoff.csv``, gave
(tile on 4 cores, top on 11, side by side, about 1,490 s for the top):

.. code-block:: text

   SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nlc_top (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

The release run admits no open item, so the two pending classes fail
there, and its record check passed. The first ``make signoff`` on trial 4
(``caea833``) gave "failed: slack" as well, because the pending row of the
setup miss had nothing left under it, and port skew at SS 47.08 ps; trial
5 and the pending file of ``16fffd3`` followed from it.

.. list-table:: Sign-off of the top before and after the second stage (ps)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - setup at SS, func and shift
     - -51.5 (3 endpoints), +6,555
     - +17.7, +6,560
   * - setup at FF, func
     - +223.5
     - +190.8
   * - hold at SS, func and shift
     - +9.4, +9.4
     - +13.1, +13.1
   * - hold at FF, func and shift
     - +8.5, +4.2
     - +1.1, +1.1
   * - port skew of ``core_clk``, SS, TT, FF
     - 56.3, 45.8, 40.1
     - 36.3, 29.8, 27.6
   * - mean port register clock arrival, SS and FF
     - 381.3, 237.3
     - 378.5, 237.8
   * - slew misses at SS, TT, FF
     - 58, 5, 5 (worst 452.1)
     - 58, 5, 5 (worst 452.1)
   * - flat timing, setup at SS and hold at FF
     - -51.5, -7.1 (FLAT FAIL)
     - +17.7, +1.1 (FLAT PASS)
   * - IR drop, VDD and VSS
     - 2.91%, 4.94%
     - 2.91%, 4.94%
   * - router violations, routing, DRC, LVS
     - 0, pass, pass, pass
     - 0, pass, pass, pass
   * - cell area, utilization
     - 3,453.0 um2, 61.8%
     - 3,454.6 um2, 61.9% (ceiling 62.4%)
   * - power, bench workload
     - 233.0 mW
     - 233.0 mW

The design-rule check ran on 126 of the die's 630 windows, as the command
draws them.

Layout
------

.. image:: nlc_top_skew.png

The final top (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``
on ``6_final.odb``): 23,950 placed cells of its own in the sign-off's count.

What is left
------------

Slew and the top's IR drop stay open. The worst hold at FF is +1.1 ps, on
a path behind the sized clock branch whose estimate was 6.6 ps better than
the route gave; a later round should repair hold with the clock nets'
routed parasitics, or with a margin that covers that difference. The
stage's port register count is its own (550 of both clocks, against the
sign-off's 455 and 87), and it takes late arrivals for the midpoint, which
the sign-off confirms only for this layout.
