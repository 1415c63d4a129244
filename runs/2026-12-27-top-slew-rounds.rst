Top slew: repair rounds on the routed database (release 1.4)
=============================================================

Release 1.3 left one pin of the top over the 320 ps slew limit at SS,
``place5668/Y`` at 321.8 ps, a BUFx2 into four tile pins
(``runs/2026-12-27-top-slew-stage.rst``). The slew stage had not touched
its net. It was under the limit on the second stage's database and went
1.8 ps over once the stage routed the 106 nets around it again.

Diagnosis
---------

The stage sizes the drivers of the nets over the limit in the input's
extraction, routes the changed nets, and extracts again. A net just under
the limit can cross it in that reroute, because its neighbours' wires
move and its coupling changes. The stage's own extraction showed the pin
before the sign-off did::

    Slew result: setup 17.7 ps, hold 1.1 ps, 58 slew violations before, setup 16.4 ps, hold 5.9 ps, 1 slew violations after

A wider margin taken on every net near the limit had been tried on release
1.2's database, and its route of 831 nets did not converge. The few nets
that a reroute takes over are found only after the route, so the repair
has to run again on the new extraction.

Fix
---

``flow/nlc_top/slew.tcl`` now repeats its repair in rounds. Each round
reads the last extraction, sizes the drivers of the nets over the limit
(90% target, as before), buffers the nets that no size fixes, repairs hold
with the 5 ps margin, legalizes the changed cells with every other cell
locked, routes the changed nets, writes the database and extracts. The
stage stops when the extraction shows no pin over the limit, after three
rounds at most. When a later round's route leaves more router violations
than its input, the previous round's database, parasitics and reports stand
and the summary says so. Round 1 is the stage of release 1.3, command for
command, and gave the same figures.

On release 1.2's second-stage database (the same input, compared byte for
byte) the stage printed::

    Slew round 1 cells 49, nets 106, router violations 0 (input 0)
    Slew round 1 result: setup 17.7 ps, hold 1.1 ps, 58 slew violations before, setup 16.4 ps, hold 5.9 ps, 1 slew violations after
    Slew: net5664 driven by BUFx2_ASAP7_75t_L, worst 321.8 ps -> BUFx3_ASAP7_75t_L 219.3 ps (estimate)
    Slew round 2 cells 1, nets 2, router violations 0 (input 0)
    Slew round 2 result: setup 16.4 ps, hold 5.9 ps, 1 slew violations before, setup 16.4 ps, hold 5.9 ps, 0 slew violations after

Round 2 changed one cell and two nets. Its route still worked the whole
top: the first pass left 76 violations around the two nets, then 28, 6
and 0 in four passes (31 minutes on 14 threads). The stage took 71
minutes in all, with a peak of 23.1 GB.

Release 1.4
-----------

Release 1.4 is the committed stage (``5034c0a``) on release 1.2's
second-stage database. The stages before it are unchanged, so their results
were kept under their checksums in the release clone, and the stage's
result came from the committed script (compared byte for byte) run in an
experiment folder. An electrical check on its final layout (``signoff run
--only electrical``) passed at every corner, with only the pending row
left to remove::

    FAIL  electrical   13 of 14 items passed, 147 s
            fail pending/slew/*: nothing fails under the pending row nlc_top:electrical:slew/*: remove the row

The row was removed, and the tile pins that only the flat run sees were
given a row of the project's own. The first ``make signoff`` after that
stopped at the top with "SIGNOFF ERROR: signoff/pending: nlc_top:flat-slew
must name one check of this configuration" and was stopped during the own
checks, since a key that begins with
the top's name must name a sign-off check. The row's key became
``flat-slew:tiles``, and ``make signoff`` ran again in the release clone at
``9f0f74b`` with the lock beside it.

Its closing lines::

    flat-slew                FAILED       0 s
    SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nlc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 17 passed, 1 failed

The top's report (``report.json``) gives these items of its electrical
check at SS::

    slew/func/SS: 0 pins over; worst u_output.collect_data[13]$_DFF_P_/D 0.3188 ns (at most 0.32)
    capacitance/func/SS: 0 pins over; worst hold7199/Y 9.56 fF (at most 23.04)

The flat slew check still fails on the tile pins. The start of its line::

    FLAT SLEW FAIL: SS func 1308 pins in the tiles over the limit, worst u_tile7/hold3222/A 942.8 ps;

and at FF it counts 645 pins, worst 876.0 ps at the same pin.

.. list-table:: Sign-off of the top (``make signoff``), and the flat runs
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - pins over 320 ps at SS, TT, FF
     - 1, 0, 0 (``place5668/Y``, 321.8 ps)
     - 0, 0, 0 (worst 318.8, 278.4, 268.1 ps)
   * - setup at SS, func and shift
     - +16.4 ps, +6,562 ps
     - +16.4 ps, +6,562 ps
   * - setup at FF, func and shift
     - +191.0 ps, +7,031 ps
     - +191.0 ps, +7,031 ps
   * - hold at SS and FF, both modes
     - +13.2 ps, +5.9 ps
     - +13.1 ps, +5.9 ps
   * - port skew of ``core_clk`` at SS, TT, FF
     - 36.2, 29.8, 27.6 ps
     - 36.2, 29.8, 27.6 ps
   * - static IR drop, VDD and VSS
     - 2.91%, 4.94%
     - 2.91%, 4.94%
   * - utilization (``make check-utilization``)
     - 61.9% (3,456.1 um2 of cells)
     - 61.9% (3,456.1 um2 of cells)
   * - flat timing, setup at SS and hold at FF
     - +16.4 ps, +5.9 ps (FLAT PASS)
     - +16.4 ps, +5.9 ps (FLAT PASS)
   * - tile pins over the limit in the flat runs, SS and FF
     - 1,312, 645 (worst 942.8 ps)
     - 1,308, 645 (worst 942.8 ps)

The tile is unchanged, and its sign-off figures are those of release 1.3.

``signoff run --release`` afterwards gave "SIGNOFF PASS nlc_tile: 28
passed" and "SIGNOFF FAIL nlc_top (not signed off): 29 passed; failed: ir".

The same run wrote the hand-off views with the script of ``e6df70a``,
whose Liberty views of the top now give every input port a
``max_transition`` of 320 ps and every output port with a timing arc a
``max_capacitance``. A test netlist read in ``sta`` (an INVx1 with 1 pF into
``adc_valid``, 300 fF on ``chan_valid``) reported both as violated, against
320 ps and 184.32 fF at FF.

The layout picture drawn from release 1.4's final database
(``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``, 800
pixels) is byte for byte the picture of release 1.3, ``nlc_top_slew.png``,
since one cell changed its size.

A second draw of the design-rule check's windows on release 1.4's final
layout (``signoff run --only drc --seed 2``, 22 minutes on 15 threads)
passed::

    PASS  drc          3 of 3 items passed, 1322 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others

The two draws cover 173 distinct windows of the 630, counted by the
windows' clipped extents in the two runs' window files. A first attempt
ran three draws (seeds 2, 3 and 4) side by side at five threads each; at its
pace they would have needed over an hour, so they were stopped unfinished
and seed 2 ran again alone.

Still open: the 1,308 tile pins of the flat run, which need the spine's
fix, and the static IR drop.
