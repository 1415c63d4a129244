Top IR drop with the ring SRAM's own power: grid trials on the release-18 layout
================================================================================

With the present locked limits the ring SRAM has no ``macro_mw`` entry, so
the sign-off takes the SRAM model's own 5.9 mW, and the kernel store adds its
2.0 mW. The command now judges the top's power and IR drop. On the
release-18 layout (a clone of ``31dcfc2`` with its build, the new limits
copied in) ``signoff run signoff/nlc_top.toml --only lock,power,ir`` gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 84 s
   OPEN  ir           0 of 2 items passed, 179 s
           fail drop/VDD: 2.4946 % (at most 2), 17.5 mV at u_input_window.input_word[4]$_DFF_P_ (1.053, 68.58)
           fail drop/VSS: 2.7807 % (at most 2), 19.5 mV at u_ring0.u_sram.u_low (4.396, 16.848)
   figures: power_mw=184.98

Method
------

Each trial loaded the release-18 ``6_final.odb``, deleted the VDD and VSS
special wires and pins, ran the trial's grid commands (those of
``flow/nlc_top/pdn.tcl`` from ``add_global_connection`` to ``pdngen``,
changed as the table says), wrote the database, generated the bump sources
again with ``scripts/bump_sources.tcl``, and ran the same sign-off items on
it from a copy of the clone whose ``[files]`` pointed at that database. The
rebuilt present grid (t00) gave the sign-off's figures exactly, and every IR
log reported both nets connected. Power stayed between 184.71 and
184.98 mW. No trial grid was routed or checked for DRC, and the track counts
are geometry counts (full-length tracks blocked by supply shapes over the
ring SRAMs, x 0 to 44.5 um and y 0 to 67.5 um, against the present grid).

Where the drop builds up
------------------------

The VDD worst point is a grid defect. The rail of the first row above ring 1
is at y = 68.58 um, 3 nm outside the ring grid's 1.08 um top halo, so the
top grid's M5 straps start at 69.097 um and miss it, and 11 um of M1 and M2
rail at the west edge hangs on one via stack at x = 11.29 um. A top halo of
0.972 um (t01) mends it at no track cost, and ``flow/nlc_top/pdn.tcl`` now
has it.

The VSS drop is spread over the west end. The eight ring SRAMs draw about
67 mA in about 3,000 um2, five times the die's mean density, and the current
of the south-west SRAMs spreads to VSS bumps 54 and 66 um away. M8 and M9 are
at 67% and 76% cover and cannot widen (the deck's spacing rules for long
wide M8 and M9 edges), so moving metal between the rails on them trades one
rail's drop for the other's. Straps on M6 over the rings help most, but the
inner ring SRAMs carry signal wire on about half of their M6 tracks.

Nine of the sixteen trials are shown.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the grid
     - VDD
     - VSS
     - Tracks blocked over the rings
   * - t00
     - present grid, rebuilt
     - 2.4946%
     - 2.7807%
     - 0
   * - t01
     - ring grid top halo 0.972 um
     - 1.9843%
     - 2.7807%
     - 0
   * - t02
     - t01 and M8 straps in the order VSS, VSS, VDD
     - 2.2533%
     - 2.3999%
     - 0
   * - t03
     - t01 and M7 of 0.544 um at 1.6 um pitch over the rings
     - 1.9641%
     - 2.5819%
     - M7 251 more of 695
   * - t06
     - t01 and dense M7 over the whole head column
     - 1.6939%
     - 2.2790%
     - M7 336 more
   * - t09
     - t01 and M6 straps over the rings
     - 1.8674%
     - 2.3303%
     - M6 462 more of 1,050
   * - t10
     - t09 and the M8 order of t02
     - 2.1743%
     - 2.0640%
     - M6 462 more
   * - t13
     - M6 over the rings, M7 over the west SRAMs, the M8 order of t02 and the
       top M5 straps centred in the pin channels
     - 2.0573%
     - 2.0293%
     - M6 464, M7 115 and M5 6 more
   * - t14
     - t13 and M9 of 3.9 um at 9.8 um offset
     - 2.2063%
     - 1.7891%
     - as t13

No trial met 2.0% on both rails. The closest (t13) closes about 60% of the
M6 tracks over the rings, where the top's routing is already dense, and a
balance of t13 and t14 would reach about 1.9% on both rails at best, by the
trend of the table, not by a run. Meeting the top's 2.0% share would need
more VSS bumps over the head or a different head floorplan, both fixed with
the outline and the bump plan. Only t01 went into the flow. The top's IR
drop stays a listed miss.
