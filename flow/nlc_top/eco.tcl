# nlc_top timing repair on the routed database
source flow/nlc_top/load.tcl
source flow/nlc_top/eco_procs.tcl
source flow/scripts/route_rounds.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_2_route.odb
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# The router's result depends on its thread count, so the count is fixed
# here rather than taken from the make command line. Its first passes cover
# the whole top (about 9 min each on 14 threads, 16 GB).
set_thread_count 14

set step_start [clock seconds]

# parasitics of the routed wires
# Nets that the repair changes get placement estimates and the rest keep
# their extracted parasitics. With global-route estimates the repair
# stops on the scan enable's nets (RSZ-0074), whose guides on the routed
# database reach only some of their pins.
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
est::set_parasitics_src placement
write_summary $reports/5_3_before_eco.txt {}
step_done parasitics

lassign [timing_misses] setup_before hold_before slew_before
set before [format "setup %.1f ps, hold %.1f ps, %d slew violations" $setup_before $hold_before $slew_before]
set routed_violations [report_violations $reports/5_2_route_drc.rpt]
puts "ECO input: $before, $routed_violations router violations"

if {$setup_before >= 0 && $hold_before >= 0} {
  set outcome "no ECO: $before on the routed wires"
} else {
  lassign [routed_state] routed routed_nets

  # repair
  # Slew first, then setup, and hold last so that its buffers stand. The
  # scan enable's tree is under case analysis in the functional mode, where
  # repair_design leaves it alone, so the design rules are repaired with the
  # enable free. Every signal net is routed again below, which moves slack
  # by a few ps either way, so setup and hold are repaired with 10 ps of
  # margin. The hold margin also covers flat timing, whose hold on the top's
  # input registers read 5.9 ps worse than the top's own analysis on the
  # release run's layout.
  # The database's callbacks report each change to the global router, and
  # without a global route in this session the repair crashed there (signal
  # 11 in GlobalRouter::getPinGridPositions on a buffer removal, and in
  # GlobalRouter::addDirtyNet on a resize). The whole top is therefore
  # routed globally first, with the settings of its global route. No buffer
  # is removed, so that the repair stays local.
  set_global_routing_layer_adjustment M2-M5 0.10
  set_global_routing_layer_adjustment M6-M7 0.0
  pin_access
  global_route -allow_congestion
  step_done "global route before repair"
  # far leaf sinks
  # The tree builder left a few sinks 17 to 24 um from their leaf buffer,
  # while other leaves of the same clock stand within a few um of them. On
  # the release run's layout such a leaf made two port registers of core_clk
  # late (u_ring2.joined[93] at 441.9 ps against a mean of 382.0 ps at SS).
  # Each sink farther than 15 um from its buffer moves to the nearest leaf
  # buffer of its clock where that is less than half as far. Clock gates'
  # dummy loads (clkload*) stay, since they balance their leaf.
  set dbu [$block getDbUnitsPerMicron]
  set leaf_buffers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> clock]} {
      dict lappend leaf_buffers $clock $inst
    }
  }
  set moved 0
  foreach clock [dict keys $leaf_buffers] {
    foreach buffer [dict get $leaf_buffers $clock] {
      set leaf [[$buffer findITerm Y] getNet]
      lassign [$buffer getLocation] buffer_x buffer_y
      foreach iterm [$leaf getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match clkload* [$sink getName]]} continue
        lassign [$sink getLocation] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance <= 15 * $dbu} continue
        set nearest $buffer
        set nearest_distance $distance
        foreach other [dict get $leaf_buffers $clock] {
          lassign [$other getLocation] other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $other_distance
          }
        }
        if {2 * $nearest_distance >= $distance} continue
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr moved
        puts [format "ECO tree: %s from %s (%.1f um) to %s (%.1f um)" [$sink getName] \
          [$buffer getName] [expr {double($distance) / $dbu}] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
      }
    }
  }
  puts "ECO tree: $moved sinks moved to a nearer leaf"
  step_done "far leaf sinks"

  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  step_done repair_design
  repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
  step_done repair_setup
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 10
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use [get_lib_cells */HB*]
  step_done repair_hold
  join_region_drivers

  legalize_changed $routed
  step_done legalization
  lassign [changed_since $routed $routed_nets] changed nets
  lassign [timing_misses] setup_estimate hold_estimate slew_estimate
  puts [format "ECO: %d new, resized or moved cells, %d changed nets; estimated setup %.1f ps, hold %.1f ps, %d slew violations" \
    [llength $changed] [llength $nets] $setup_estimate $hold_estimate $slew_estimate]

  # wires off every signal net but the clock
  # A route of the changed nets alone did not converge on the routed top in
  # three attempts (956 to 1,574 violations left against 0): the router kept
  # the unchanged nets' wires and found no legal way for the new ones
  # through the spine. So every data net is routed again from the new
  # guides, as the detailed route stage does. The clock nets keep their
  # wires unless the repair changed them: with the clock routed again as
  # well, the route reached 0 violations but the tree's upper branches came
  # out slower (one stage 47.9 ps against 35.2 ps), which took setup at SS
  # to -61.9 ps and hold at FF to -4.1 ps against the repair's estimate of
  # +13.1 and +10.1 ps.
  set changed_nets [dict create]
  foreach net $nets {
    dict set changed_nets [$net getName] 1
  }
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_nets [$net getName]]} {
      incr kept
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: wires taken off $cleared signal nets, $kept clock nets keep theirs"
  global_connect

  # global route
  # with the settings of the global route stage
  set_global_routing_layer_adjustment M2-M5 0.10
  set_global_routing_layer_adjustment M6-M7 0.0
  pin_access
  global_route -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt
  step_done global_route

  # detailed route
  # 20 passes, where the first route of this top took 14, then one round of
  # rip-up and reroute on the nets that any violations left name
  lassign [route_with_retries $reports/5_3_eco_drc.rpt $build/logs/5_3_eco_maze.log 20 6 1] violations cleared
  set nets [concat $nets $cleared]
  step_done detailed_route

  set outcome "ECO cells [llength $changed], nets [llength $nets], router violations $violations (routed database $routed_violations)"
  if {![design_is_routed] || $violations > $routed_violations} {
    write_db $build/5_3_eco_failed.odb
    hand_on_input 5_2_route 5_3_eco "ECO NOT APPLIED: the route of the repaired top left [expr {[design_is_routed] ? {} : {nets unrouted and }}]$violations router violations against $routed_violations on the routed database ($reports/5_3_eco_drc_not_applied.rpt), so the routed database is handed on unchanged"
    exit
  }
}
puts $outcome
write_db $build/5_3_eco.odb

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
lassign [timing_misses] setup_after hold_after slew_after
puts [format "ECO result: %s before, setup %.1f ps, hold %.1f ps, %d slew violations after" \
  $before $setup_after $hold_after $slew_after]
write_summary $reports/5_3_eco_summary.txt [list $outcome]
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/5_3_eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical.txt
step_done reports
