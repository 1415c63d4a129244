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
  # Setup first, and hold last so that its buffers stand. The margins are
  # small because these are extracted wires. The design rules are not
  # repaired here: in the run of 1d78ba3 repair_design put 25 buffers on 90
  # long nets of the spine, whose route on the routed top then stood at
  # 1,574 violations (880 shorts, most on M6 and M7 in the spine) for nine
  # passes. The slew misses that remain stand in the sign-off's results.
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
  repair_timing -setup -setup_margin 2 -skip_last_gasp -skip_buffer_removal
  step_done repair_setup
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 3
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 3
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

  # wires of every net that touches a new, resized or moved cell, or whose
  # terminals changed (cloned drivers, removed buffers, swapped pins)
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
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [timing_misses] setup_estimate hold_estimate slew_estimate
  puts [format "ECO: %d new, resized or moved cells, %d nets to route again; estimated setup %.1f ps, hold %.1f ps, %d slew violations" \
    [llength $changed] [llength $nets] $setup_estimate $hold_estimate $slew_estimate]
  global_connect

  # global route for the new wires
  # The guides on the routed database do not reach every pin of the scan
  # enable's nets, so an incremental global route from them stops the
  # repair (GRT-0703). The whole top is routed again with the settings of
  # its global route; the router keeps the wires of unchanged nets whatever
  # their guides.
  set_global_routing_layer_adjustment M2-M5 0.10
  set_global_routing_layer_adjustment M6-M7 0.0
  pin_access
  global_route -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt
  step_done global_route

  # detailed route of the changed nets
  # The router keeps the wires of every other net in its first three passes,
  # but each of those passes still checks the whole top. It reads those
  # wires back from the database, and where a wire ends exactly on the edge
  # of a first-pass worker on top of the long M2 pin of a scan flip-flop's
  # SE input, the worker past the edge finds no access point of that pin
  # inside its box and the router stops (DRT-1231). This happens on the
  # unchanged routed top too (net7018 and net7034). The wires of that net
  # come off and the route starts again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_rounds::route $reports/5_3_eco_drc.rpt $build/logs/5_3_eco_maze.log 12 4 0} result]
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

  # No rip-up round follows: on the run of 1d78ba3 the round's first pass
  # over the whole top took 1,574 violations to 11,038.
  set outcome "ECO cells [llength $changed], nets [llength $nets], router violations $violations (routed database $routed_violations)"
  if {![design_is_routed] || $violations > $routed_violations} {
    # The repaired database is kept for study, and the stage hands on the
    # routed database unchanged, so that the sign-off judges a routed top.
    # Its summary and log say so first.
    write_db $build/5_3_eco_failed.odb
    set outcome "ECO NOT APPLIED: the route of the changed nets left [expr {[design_is_routed] ? {} : {nets unrouted and }}]$violations router violations against $routed_violations on the routed database ($reports/5_3_eco_drc.rpt), so the routed database is handed on unchanged"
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
