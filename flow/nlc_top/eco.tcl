# nlc_top timing repair on the routed database
source flow/nlc_top/load.tcl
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
proc step_done {name} {
  global step_start
  set now [clock seconds]
  puts [format "ECO step %-22s %5d s" $name [expr {$now - $step_start}]]
  set step_start $now
}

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

# worst setup (ps), worst hold of both modes (ps), slew violations
proc timing_misses {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min($hold, [sta::worst_slack -min])}]
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup $hold $slew]
}

proc net_terminals {net} {
  set terminals [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $terminals [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc report_violations {report} {
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

lassign [timing_misses] setup_before hold_before slew_before
set before [format "setup %.1f ps, hold %.1f ps, %d slew violations" $setup_before $hold_before $slew_before]
set routed_violations [report_violations $reports/5_2_route_drc.rpt]
puts "ECO input: $before, $routed_violations router violations"

if {$setup_before >= 0 && $hold_before >= 0} {
  set outcome "no ECO: $before on the routed wires"
} else {
  # cells and connections as routed
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set routed_nets [dict create]
  foreach net [$block getNets] {
    dict set routed_nets [$net getName] [net_terminals $net]
  }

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

  # legalization
  # Cells that the repair left alone are locked, so only new and resized
  # cells move and the routed wires of the rest stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {50 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done legalization

  # cells and nets that the repair changed
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_terminals $net]} {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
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
  # rip-up and reroute on the nets that any violations left name. An
  # existing wire that ends on a worker's edge over a scan flip-flop's long
  # SE pin stopped the router on the routed top (DRT-1231), and should not
  # arise with every wire off. Should it arise, that net's wires come off and
  # the route starts again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_rounds::route $reports/5_3_eco_drc.rpt $build/logs/5_3_eco_maze.log 20 6 1} result]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set violations $result
      break
    }
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error "ECO route: $result"
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin_name, which the design does not have"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "ECO route: no access point on $pin_name, wires of [$net getName] taken off, attempt [expr {$attempt + 1}]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
    step_done "route attempt $attempt"
  }
  step_done detailed_route

  set outcome "ECO cells [llength $changed], nets [llength $nets], router violations $violations (routed database $routed_violations)"
  if {![design_is_routed] || $violations > $routed_violations} {
    # The repaired database is kept for study, and the stage hands on the
    # routed database unchanged, so that the sign-off judges a routed top.
    # Its summary and log say so first.
    write_db $build/5_3_eco_failed.odb
    set outcome "ECO NOT APPLIED: the route of the repaired top left [expr {[design_is_routed] ? {} : {nets unrouted and }}]$violations router violations against $routed_violations on the routed database ($reports/5_3_eco_drc.rpt), so the routed database is handed on unchanged"
    puts $outcome
    file copy -force $build/5_2_route.odb $build/5_3_eco.odb
    file copy -force $build/5_2_route.spef $build/5_3_eco.spef
    foreach file [list $build/5_3_eco.odb $build/5_3_eco.spef] {
      file mtime $file [clock seconds]
    }
    set file [open $reports/5_2_route_summary.txt]
    set routed_summary [read $file]
    close $file
    set file [open $reports/5_3_eco_summary.txt w]
    puts $file $outcome
    puts -nonewline $file $routed_summary
    close $file
    file copy -force $reports/5_2_route_timing.txt $reports/5_3_eco_timing.txt
    file copy -force $reports/5_2_route_electrical.txt $reports/5_3_eco_electrical.txt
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
