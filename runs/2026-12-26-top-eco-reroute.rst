Top ECO stage: repair on the routed wires, data nets routed again
=================================================================

The ECO stage of the release run (``runs/2026-12-26-top-release-run.rst``)
repaired 13 to 45 cells on the extracted wires of the routed top, but the
route of the changed nets alone, with every other net's wires kept, stood
at 956 to 1,574 router violations, so the stage handed on the routed
database. This run changes how the stage routes. Every data net now loses
its wires and is routed again from a new global route, while the clock nets
keep their wires unless the repair changed them. The stage also repairs the
design rules again, moves a few far sinks of the clock tree to a nearer
leaf, and repairs setup and hold with 10 ps of margin.

The stage ran twice on a copy of the release run's routed database
(``5_2_route.odb``, same flow otherwise), in the build folder of the
checkout, on 14 threads. The second version is commit ``0550485``. Its
result was then put into the release clone's build folder under the
stage's new checksum, and ``make signoff`` ran from there (the final stage,
both sign-offs and the own checks). A later commit corrects one comment
of the stage's script, so a build at that commit runs the stage again.

Runs
----

All times are of 2026-12-26. Attempts 1 to 3 are those of the release run.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Start
     - Route
     - Outcome on the extracted wires
   * - 4: every signal net routed again, clock included
     - 12:35
     - 14035 3041 2683 262 90 59 38 38 0, 4,400 s
     - setup -61.9 ps, hold -4.1 ps at FF, 69 slew misses
   * - 5: data nets routed again, the clock's wires kept (``0550485``)
     - 14:05
     - 13791 2022 1282 217 74 38 15 9 9 0, 4,160 s
     - setup -51.5 ps, hold +6.0 ps at FF, 58 slew misses

Both attempts made the same repair, since the repair does not depend on
the route that follows. The stage's log of attempt 5 (attempt 4 took the
wires off all 24,829 signal nets)::

    ECO input: setup -59.7 ps, hold 0.0 ps, 41 slew violations, 0 router violations
    ECO tree: 10 sinks moved to a nearer leaf
    [INFO RSZ-0038] Inserted 25 buffers in 90 nets.
    [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 46 hold buffers.
    ECO: 91 new, resized or moved cells, 205 changed nets; estimated setup 13.1 ps, hold 10.1 ps, 7 slew violations
    ECO: wires taken off 24343 signal nets, 487 clock nets keep theirs
    ECO result: setup -59.7 ps, hold 0.0 ps, 41 slew violations before, setup -51.5 ps, hold 6.0 ps, 58 slew violations after

The router took both attempts to 0 violations, in fewer passes than the
first route of this top (14 passes, 1 h 16 min on 10 threads), so the
stage now works on the routed top and adds no router violation.

Attempt 4
---------

With the clock's wires taken off as well, the clock nets were routed again
from the new guides, and the tree's upper branches came out slower: on the
late launch path the stage ``clkbuf_1_0_0_core_clk_regs`` took 47.9 ps
against 35.2 ps on the routed database. The launch clock of the input
window's counter (``u_input_window.word_count``) then arrived 466 ps after
the clock pin, and the worst path became

.. code-block:: text

   u_input_window.word_count[6]$_SDFFE_PP0P_ to u_ring2.ring_word[47]$_SDFF_PP0_   -61.9 ps (VIOLATED)

and an input port's hold at FF fell to -4.1 ps (``scan_in[39]`` to
``u_axi_regs.kernel_staging[210]``). Attempt 5 keeps the clock's wires.

Attempt 5
---------

The clock arrivals at the tree's shared stages match the routed
database's within 2 ps (``clkbuf_2_1_0_core_clk_regs`` at 274.3 ps in
both, ``clkbuf_3_6_0_core_clk_regs`` at 1,185.0 against 1,183.3 ps). The ring
paths of the release run improved (``u_ring3.stage1_shift[0]`` to
``u_ring3.ring_word[91]`` was -59.7 ps and is no longer among the three
worst), and hold at FF rose from 0.0 to +6.0 ps. The data nets' new routes cost setup where
the estimate had none: the input window's counter path, which the release
run's sign-off did not list among its 11 misses, reads -51.4 ps, and a ring
path -51.5 ps.

.. code-block:: text

   u_ring3.stage1_shift[1]$_DFF_P_ to u_ring3.ring_word[90]$_SDFF_PN0_        -51.5 ps (VIOLATED)
   u_input_window.word_count[6]$_SDFFE_PP0P_ to u_ring2.ring_word[47]$_SDFF_PP0_   -51.4 ps (VIOLATED)
   u_ring3.stage1_shift[1]$_DFF_P_ to u_ring3.ring_word[95]$_SDFF_PN0_        -29.6 ps (VIOLATED)

The slew misses rose at SS from 39 to 58 pins, and the worst from
353.5 ps to 452.1 ps (``_22137_/B``). That net (``net5295``) is one
``BUFx3`` driving 12 loads over 145 um of the spine. On the routed
database it met the limit, so the design-rule repair did not touch it, and
its new route loads the driver with 60.9 fF against 43.6 fF before (read on both
databases with their extracted parasitics). At TT and FF the misses fell
from 17 and 23 pins to 5 each.

So a full route of the data nets shifts their delays by up to about 60 ps
against the repair's estimate on the old wires, in both directions. The
stage's margins do not cover that on the head's long paths.

Sign-off
--------

``make signoff`` ran from the release clone at ``0550485`` from 15:32, with
the lock beside it. The layout stages up to the ECO were up to date, so the
final stage (197 s), the tile's sign-off on 4 cores (1,205 s), the top's on
14 cores (1,571 s, 1,564 of them in the design-rule check) and the own
checks ran.

.. code-block:: text

   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nlc_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 16 passed, 1 failed

What the top still fails, from its log:

.. code-block:: text

   fail slew/func/SS: 58 pins over; worst _22137_/B 0.4521 ns (at most 0.32), _22087_/B 0.44 ns (at most 0.32)
   fail slew/func/TT: 5 pins over; worst _22137_/B 0.399 ns (at most 0.32), _22087_/B 0.3858 ns (at most 0.32)
   fail slew/func/FF: 5 pins over; worst _22137_/B 0.3739 ns (at most 0.32), _22087_/B 0.3603 ns (at most 0.32)
   fail setup/func/SS: -0.051451 ns (at least 0), u_ring3.stage1_shift[1]$_DFF_P_/QN to u_ring3.ring_word[90]$_SDFF_PN0_/D; 3 of 12138 endpoints miss, by 0.1325 ns in all
   fail port_skew/func/SS/core_clk: 0.056339 ns (at most 0.04705), u_ring2.joined[93]$_DFF_P_/CLK at 0.4376, mean 0.3813; 2 of 455 port registers over
   fail drop/VDD: 2.9059 % (at most 2), 20.3 mV at u_ring1.u_sram.u_low (4.396, 50.832)
   fail drop/VSS: 4.9363 % (at most 2), 34.6 mV at u_ring0.u_sram.u_low (4.396, 16.848)

The shift-mode slew lines repeat the func ones. Port skew of ``core_clk``
now passes at TT (45.8 ps) and FF (40.1 ps). The one own check that failed
is flat timing:

.. code-block:: text

   FLAT FAIL: SS func setup slack -51.5 ps, FF func hold slack -0.7 ps, FF shift hold slack -7.1 ps

Both hold misses start at an input port (``adc_data[95]`` to
``u_input_window.input_word[95]``, and ``scan_en`` to
``u_ring0.joined[39]/SE``). In the flat netlist their input delay is taken
from the clock pin of ``u_tile7/terms[0].u_term/stage11_basis[0]``, which
the clock reaches at 210.1 ps at FF, 26 ps before the top's mean port
register arrival (236.1 ps). The top's own sign-off reads these paths at
+4.2 ps and better.

.. list-table:: Sign-off of the top before and after the ECO stage (ps)
   :header-rows: 1

   * - Figure
     - Release run (routed database)
     - This run
   * - setup at SS, func
     - -59.7, 11 endpoints, TNS -363.4
     - -51.5, 3 endpoints, TNS -132.5
   * - setup at FF, func
     - +198.8
     - +223.5
   * - hold at SS, func and shift
     - +7.3, +7.3
     - +9.4, +9.4
   * - hold at FF, func and shift
     - 0.0, 0.0
     - +8.5, +4.2
   * - port skew of ``core_clk``, SS, TT, FF
     - 59.9, 48.1, 41.7
     - 56.3, 45.8, 40.1
   * - slew misses at SS, TT, FF
     - 39, 17, 23 (worst 353.5)
     - 58, 5, 5 (worst 452.1)
   * - flat timing, setup at SS and hold at FF
     - -59.7, -5.9
     - -51.5, -7.1
   * - IR drop, VDD and VSS
     - 2.91%, 4.94%
     - 2.91%, 4.94%
   * - router violations, routing, DRC, LVS
     - 0, pass, pass, pass
     - 0, pass, pass, pass
   * - cell area, utilization
     - 3,442.5 um2, 61.6%
     - 3,453.0 um2, 61.8% (ceiling 62.4%)
   * - power, bench workload
     - 232.8 mW
     - 233.0 mW

The other own checks passed on the new top (scan shift, four-state
simulation, Vt share, loads, utilization, scan paths and its negative run,
views, stage slack and its negative run, load report). The design-rule
check ran on 126 of the die's 630 windows, as the command draws them.

What is left
------------

Setup, port skew at SS and slew are still open, and flat hold is worse by
1.2 ps. The ECO stage now routes, but a full route of the data nets moves
their delays by more than its margins, so one repair on the old wires does
not close the top. A second round of the stage on this database was not tried in this
session. The ``VSS``
drop has not changed, since the power grid did not.

Release run
-----------

``signoff run --release`` at each level on the same files, after ``make
signoff`` had written their figures to ``runs/signoff.csv`` (clone at
``de09729``, which adds only records to ``0550485``): the tile on 3 cores
from 15:55 to 16:27, the top on 14 cores from 16:23 to 16:44.

.. code-block:: text

   SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL nlc_top (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's four failures are the open items of ``signoff/pending``. Macros,
routing, LVS and DRC (1,293 s, 126 of 630 windows) passed.
