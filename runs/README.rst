Runs
====

Each run that decided something has a record beside this table. Timing is
at SS with 5% OCV and the specification's uncertainties, from the flow's own
reports (ideal clocks before the tree, propagated after it, placement or
global-route parasitics). Hold is the worst of SS and FF. Where a run includes a sign-off run, the
figures here are still the flow's, and its record gives the sign-off's.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile-synthesis-terms
     - tile, 4 to 6 terms
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,011 at 4 terms
   * - tile-trial-five-terms
     - tile, 5 terms
     - routed, GDS
     - +17.6
     - 0
     - +3.1
     - 0
     - 0
     - 3,732 (synthesis)
   * - tile-place-four-terms
     - tile, 4 terms
     - clock tree
     - +6.5
     - 0
     - +7.2
     - 
     - 
     - 3,253 (placed)
   * - tile-route-four-terms
     - tile, 4 terms
     - routed, GDS, sign-off run (all but record pass)
     - +19.2
     - 0
     - +6.0
     - 0
     - 0
     - 64.5% utilization
   * - top-place-first
     - top, 4-term tile
     - detailed placement
     - -527.1
     - -11,693
     - -440.0
     - 
     - 
     - 3,179
   * - top-place-first
     - top, 4-term tile
     - detailed placement, tile views after the tree
     - -75.5
     - -194.9
     - +18.8
     - 
     - 
     - 3,132
   * - top-place-scan-ports
     - top, 4-term tile
     - detailed placement
     - -78.3
     - -174.7
     - +18.8
     - 
     - 
     - 3,137
   * - tile-route-hold-margin
     - tile, 4 terms
     - routed, GDS
     - +16.0
     - 0
     - +12.9
     - 0
     - 0
     - 66.5% utilization
   * - top-cts-groute
     - top, 4-term tile
     - clock tree; global route with overflow
     - -80.1
     - -207
     - +9.3
     - 17
     - 
     - 60.4% utilization
   * - tile-scan-enable-eco
     - tile, 4 terms
     - ECO route (failed)
     - 
     - 
     - 
     - 
     - 4
     - 
   * - top-groute-m6
     - top, 4-term tile
     - global route
     - -15.6
     - -28.0
     - +5.5
     - 0
     - 
     - 61.7% utilization
   * - top-place-tile-latency
     - top, 4-term tile
     - detailed placement with a wrong latency model (reverted)
     - -12.2 (model), -67.4 at global route
     - -22.2
     - 
     - 
     - 
     - 3,140
   * - top-spine-congestion
     - top, 4-term tile
     - global route (detailed route started)
     - -73.1
     - -144.5
     - +4.9
     - 0
     - 
     - 61.1% utilization
   * - tile-scan-enable-split
     - tile, 4 terms
     - global route; detailed route not finished (11)
     - +1.3
     - 0
     - +15.1
     - 0
     - 11
     - 
   * - tile-hold-buffer-cells
     - tile, 4 terms
     - routed, GDS, whole sign-off run (SIGNOFF PASS)
     - +16.5
     - 0
     - +8.8
     - 0
     - 0
     - 65.6% utilization
   * - top-route-and-region-clocks
     - top, tile of 74a7de1 (top-v5)
     - detailed route, 16 passes (stopped in the rip-up round)
     - -73.1 (global route)
     - -144.5
     - +4.9
     - 0
     - 1
     - 61.1% utilization
   * - top-route-and-region-clocks
     - top, tile of tile-hold-buffer-cells
     - global route
     - -5.4
     - -8.5
     - -2.6
     - 0
     - 
     - 60.7% utilization
   * - top-route-and-region-clocks
     - top, tile of tile-hold-buffer-cells, top's own wire average (not kept)
     - global route
     - -35.0 (+3.4 placed)
     - -47.0
     - -91.0 (shift)
     - 0
     - 
     - 60.9% utilization
   * - top-scan-spine
     - top, ``519215b``
     - global route
     - -35.8 (-75.9 placed)
     - -403.1
     - +5.1
     - 0
     - 
     - 3,389.0, 60.7% utilization
   * - top-scan-spine
     - top, max wire 60 um (not kept)
     - placement
     - -112.1
     - -1,074.6
     - +18.8
     - 
     - 
     - 3,771.1, 67.5% utilization
   * - top-scan-spine
     - top, spine buffer and repeaters (``ff1cef3``)
     - global route
     - -10.9 (-23.5 placed)
     - -30.8
     - +4.4
     - 0
     - 
     - 3,406.7, 61.0% utilization
   * - top-route-clean-checkout
     - top, clean checkout of ``503a2a2``
     - detailed route, 17 passes (stopped before the rip-up round)
     - -10.9 (global route)
     - -30.8
     - +4.4
     - 0
     - 4
     - 3,406.7, 61.0% utilization
   * - release-to-gds
     - top, clean checkout of ``d34c17a``
     - routed, GDS, whole sign-off run at both levels
     - -65.6 (-80.3 in sign-off)
     - -1,126.0
     - -7.3
     - 0
     - 18
     - 3,406.7, 61.0% utilization
   * - top-closure-run
     - top, clean checkout of ``789e76d``
     - detailed route, stopped after 8 passes
     - -41.3 (global route)
     - -92.0
     - -7.1
     - 0
     - 3,690
     - 3,569.6, 63.9% utilization
   * - top-closure-run, trial without keep-outs, slew margin 25%
     - top, from the closure run's scan stage
     - global route, then 5 router passes
     - -0.7 (global route)
     - -0.7
     - +10.5
     - 0
     - 1,220 after 5 passes
     - 3,520.1, 63.0% utilization
   * - top-closure-run, trial with the spine repeaters spread
     - top, from the closure run's scan stage
     - global route
     - -6.1 (global route)
     - -15.4
     - +6.4
     - 0
     - 
     - 3,506.5, 62.8% utilization
   * - top-release-run
     - top, clean checkout of ``1d78ba3`` to ``abfecd1``, sign-off at ``1395dbc``
     - routed, ECO not applied, GDS, sign-off run at both levels
     - -59.7 (sign-off)
     - -363.4
     - 0.0
     - 0
     - 0
     - 3,442.5, 61.6% utilization
   * - top-eco-reroute
     - top, ECO stage of ``0550485`` on the routed top of ``top-release-run``
     - ECO stage routed (0 violations), GDS, sign-off run at both levels
     - -51.5 (sign-off)
     - -132.5
     - +4.2
     - 0
     - 0
     - 3,453.0, 61.8% utilization
   * - top-skew
     - top, second stage of ``e347d38`` on the ECO database of ``top-eco-reroute``
     - second stage routed (0 violations), GDS, sign-off run at both levels
     - +17.7 (sign-off)
     - 0
     - +1.1
     - 0
     - 0
     - 3,454.6, 61.9% utilization
   * - top-slew-routed-repair
     - top, a slew repair trial on the second stage's database of ``top-skew``, three trials from placement with pin-limited tile views, and the flat slew check on its final databases
     - repair trial stopped in its route (304 router violations), the others at global route; none in the flow
     - +17.7 (estimate before the route)
     - 0
     - +6.3
     - 0
     - 304
     - 
   * - top-spine-wires
     - top, routed wires of release 1.2's broadcast nets, the chain trial's slew at global route, and a global route with the broadcast nets as critical nets
     - global route (probes), no layout changed
     - 
     - 
     - 
     - 0
     - 
     - 
   * - top-slew-stage
     - top, slew stage of ``03a12e3`` on the second stage's database of ``top-skew`` (release 1.3)
     - slew stage routed (0 violations), GDS, sign-off run at both levels
     - +16.4 (sign-off)
     - 0
     - +5.9
     - 0
     - 0
     - 3,456.1, 61.9% utilization
   * - top-slew-rounds
     - top, slew stage of ``5034c0a`` with repair rounds on the second stage's database of ``top-skew`` (release 1.4)
     - slew stage routed in two rounds (0 violations), GDS, sign-off run at both levels
     - +16.4 (sign-off)
     - 0
     - +5.9
     - 0
     - 0
     - 3,456.1, 61.9% utilization
   * - top-ir-rail-split
     - top, analysis of M8 and M9 shared unequally between the rails, on the first full pass's layout with its grid rebuilt
     - IR analysis (probes), no layout changed
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-release-15
     - top, skew and slew stages of ``9583096`` (shared procs) on release 1.4's third-stage database (release 1.5)
     - both stages routed (0 violations), GDS, sign-off run at both levels; DEF, SPEF and figures equal release 1.4's
     - +16.4 (sign-off)
     - 0
     - +5.9
     - 0
     - 0
     - 3,456.1, 61.9% utilization
   * - lms-error
     - both levels, RTL: LMS error from the output's tenth difference, KCMD completion through a core reset, B and R valids closed on an AXI reset
     - analysis and bench (``test=adapt`` new); synthesis: top 3,215 um2, tile 3,108 um2
     - 
     - 
     - 
     - 
     - 
     - top 3,215 (synthesis, 59.0% start)
   * - release-16 (tile)
     - tile of the present RTL, ``make signoff``
     - routed (0 violations), GDS, SIGNOFF PASS
     - +16.8 (sign-off)
     - 0
     - +5.7
     - 0
     - 0
     - 3,492.6, 65.1% utilization
   * - release-16 (top)
     - top of the present RTL, ``make signoff``
     - global route (detailed route running when recorded)
     - -47.7 (global route)
     - -357.9
     - +11.8
     - 0
     - 
     - 69.9% utilization at global route
   * - release-16 (top, later)
     - the same top, detailed route and ECO stage
     - routed (23 violations); the ECO stage stopped in legalization (DPL-0036), its second run cut off
     - -53.3 (routed)
     - -406.5
     - +1.8
     - 0
     - 23
     - 
   * - release-17 (tile)
     - tile of the present RTL, built again
     - routed (0 violations), GDS, SIGNOFF PASS, the same figures as release-16
     - +16.8 (sign-off)
     - 0
     - +5.7
     - 0
     - 0
     - 3,492.6, 65.1% utilization
   * - release-17 (top)
     - top with the LMS sums by floorplan half and the LMS modules mapped on their own
     - ECO and slew stages routed (0 violations); skew stage not applied (33 violations in its route)
     - -54.9 (slew stage, extracted)
     - -70.0
     - +5.4
     - 0
     - 0
     - 3,948.4, 70.7% utilization at global route
   * - release-18 (tile)
     - tile of release 17, its sign-off run again
     - SIGNOFF PASS, the same figures
     - +16.8 (sign-off)
     - 0
     - +5.7
     - 0
     - 0
     - 3,492.6, 65.1% utilization
   * - release-18 (top)
     - release 17's top, slew stage with setup sizing, trim stage, GDS, whole sign-off run
     - SIGNOFF FAIL (rtl, power, ir, slack, clocks); 0 router violations
     - +2.4 (final, extracted)
     - 0
     - +5.4 (flow); -2.0 in the sign-off
     - 0
     - 0
     - 3,959.4, 70.9% utilization
   * - lms-error-filter (tile)
     - tile unchanged, its sign-off run again with the present locked limits
     - SIGNOFF PASS, the same figures
     - +16.8 (sign-off)
     - 0
     - +5.7
     - 0
     - 0
     - 3,492.6, 65.1% utilization
   * - lms-error-filter (top)
     - RTL with the error filter of software-set zeros, fourth placement and clock tree
     - clock tree; global route's setup repair not finished in this record
     - -161.9 (after the clock tree; -128.1 placed)
     - 
     - 
     - 0 (first global route)
     - 
     - 4,307.9 placed (77.1%), 82.3% after the clock tree
   * - top-ir-grid-trials
     - release 18's top, grid trials for IR drop
     - sign-off power and ir on sixteen grids
     - 
     - 
     - 
     - 
     - 
     - VDD 2.49% to 1.69%, VSS 2.78% to 1.79%, none under 2.0% on both
   * - error-unit-placement
     - present RTL's top: error unit mapped by ABC's area script, with fences for its units, and with SLVT cells (eighth)
     - clock tree (eighth); detailed placement (fifth and seventh); the sixth stopped in it (DPL-0036)
     - -6.5 placed, -17.7 after the clock tree (eighth); -223.7 (fifth), -640.1 (seventh)
     - -6.5 placed, -37.7 after the clock tree (eighth)
     - +18.8 placed, +4.8 at FF after the clock tree (eighth)
     - 
     - 
     - 76.1% placed, 80.7% after the clock tree, SLVT 6.9% (eighth); 82.6% and 81.2% (fifth, seventh)
   * - clean-checkout-run
     - both levels from a clean checkout of 8054618; present RTL
     - tile: sign-off (SIGNOFF PASS); top: global route, second round's last route not ended
     - tile +16.8; top -33.1 after setup repair at global route
     - top -109.0 (endpoints) after setup repair
     - tile +5.7; top +7.0 at global route (margin 12 not met)
     - top 0 first route; 486 in a trial of the last route
     - tile 0
     - top 80.7% after the clock tree

Layout pictures: ``nlc_top_place.png`` (the placed top of
``top-scan-spine``, tiles and SRAMs in grey, flip-flops red, other cells
blue, pass-through regions green) and ``nlc_tile_cts.png`` (the tile after
its clock tree), ``nlc_tile_final.png`` (the routed tile of
``tile-hold-buffer-cells``), ``nlc_top_groute.png`` (the top after global
route), ``nlc_top_spine_groute.png`` (the top after global route with the
clone and clock pin changes), ``nlc_top_final.png`` (the final top of
``release-to-gds``), ``nlc_top_closure_groute.png`` (the top of
``top-closure-run`` after global route, with the keep-outs under the
spine's M5 straps), ``nlc_top_ir_head_before.png`` and
``nlc_top_ir_head_analysis.png`` (the head's VDD drop of ``release-to-gds``
to 424 mV, and the VSS drop of the new grid's analysis to 40 mV, in
``top-ir-head-grid``), ``nlc_top_release.png`` (the final top of
``top-release-run``), ``nlc_top_eco.png`` (the final top of
``top-eco-reroute``), ``nlc_top_skew.png`` (the final top of ``top-skew``), ``nlc_top_slew.png``
(the final top of ``top-slew-stage``, and byte for byte that of
``top-slew-rounds``), ``nlc_tile_release16.png`` (the routed tile of
``release-16``), ``nlc_top_release18_trim.png`` (the top of ``release-18`` after its trim stage), ``nlc_top_release17_route.png`` (the top of ``release-17``
after its detailed route), ``nlc_top_error_filter_place.png`` (the fourth
placed top of ``lms-error-filter``).
