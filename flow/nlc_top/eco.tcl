# nlc_top timing repair on the routed database
source flow/nlc_top/load.tcl
source flow/scripts/route_rounds.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_2_route.odb
set reports $build/reports
file mkdir $reports
# As in the detailed route: nothing else runs beside it in make signoff, and
# each router pass over the whole top takes about 12 min on 8 threads.
set_thread_count 14

# parasitics of the routed wires
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
write_summary $reports/5_3_before_eco.txt {}

# The routed database, its parasitics and reports pass through unchanged,
# with the outcome as the first line of the stage summary, and the stage
# ends there.
proc pass_routed_through {outcome} {
  global build reports
  puts "WARNING: $outcome"
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  file copy -force $build/5_2_route.spef $build/5_3_eco.spef
  # file copy keeps the source's date, which make would take for a stage
  # older than its inputs and run again at every call
  file mtime $build/5_3_eco.spef [clock seconds]
  file mtime $build/5_3_eco.odb [clock seconds]
  set summary [open $reports/5_3_eco_summary.txt w]
  puts $summary $outcome
  set routed_summary [open $reports/5_2_route_summary.txt]
  puts -nonewline $summary [read $routed_summary]
  close $routed_summary
  close $summary
  file copy -force $reports/5_2_route_timing.txt $reports/5_3_eco_timing.txt
  file copy -force $reports/5_2_route_electrical.txt $reports/5_3_eco_electrical.txt
  exit
}

proc net_terminals {net} {
  set terminals [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $terminals [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# The repair runs only where the routed wires miss setup or hold, since
# every change costs a detailed route. Its route of the changed nets does
# not work on these databases: on the routed tile, two hold buffers took
# the router from 0 to 255 violations before DRT-1231 stopped it on
# flip-flops that the repair had not touched; on the routed top, 32 resized
# cells and 11 hold buffers stopped it twice on DRT-1231 at scan enable
# pins, and the third attempt stood at 844 violations after 8 passes,
# against 18 on the routed database. So make signoff passes the routed
# database through and the misses stand in the sign-off's results; the
# repair and its route run only with ECO_REPAIR=1 in the environment.
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
unset_case_analysis [get_ports scan_en]
set worst_hold [expr {min($worst_hold, [sta::worst_slack -min])}]
set_case_analysis 0 [get_ports scan_en]
if {$worst_setup >= 0 && $worst_hold >= 0} {
  set outcome [format "no ECO: setup %.1f ps and hold %.1f ps on the routed wires" $worst_setup $worst_hold]
} elseif {!([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1")} {
  pass_routed_through [format "ECO NOT APPLIED (setup %.1f ps, hold %.1f ps on the routed wires): the route of changed nets does not work on these databases; the routed database passes through unchanged" \
    $worst_setup $worst_hold]
} elseif {[catch {
  # cells and connections as routed
  set block [ord::get_db_block]
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set routed_nets [dict create]
  foreach net [$block getNets] {
    dict set routed_nets [$net getName] [net_terminals $net]
  }

  # repair
  # Setup first, then hold in both modes with the delay cells allowed, as at
  # global route. The margins are small because these are the routed wires.
  global_route -start_incremental
  repair_timing -setup -setup_margin 2 -skip_last_gasp
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 3
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 3
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use [get_lib_cells */HB*]
  join_region_drivers

  # legalization
  # Cells that the repair left alone are locked, so only new and resized cells
  # move and the routed wires of the rest stay valid.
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
  puts "ECO: [llength $changed] new, resized or moved cells, [llength $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
  global_connect

  # detailed route of the changed nets
  # The router can stop on a pin that it finds no access point for (DRT-1231),
  # also on a net that the repair did not touch. That net's wires come off
  # too, and the route starts again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_rounds::route $reports/5_3_eco_drc.rpt $build/logs/5_3_eco_maze.log 8 4 1} result]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set violations $result
      break
    }
    if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $result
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
  }
  if {![design_is_routed]} {
    error "the ECO route left nets unrouted"
  }
  if {$violations > 0} {
    puts "WARNING: the ECO route ends with $violations violations, see $reports/5_3_eco_drc.rpt"
  }
  set outcome "ECO cells [llength $changed], nets [llength $nets], router violations $violations"
} eco_error]} {
  # A failed ECO leaves the database half changed, so the routed one passes
  # through, and the misses that the ECO was to mend stand in the sign-off's
  # results.
  pass_routed_through [format "ECO FAILED (setup %.1f ps, hold %.1f ps on the routed wires): %s; the routed database passes through unchanged" \
    $worst_setup $worst_hold [lindex [split $eco_error \n] 0]]
}
puts $outcome
write_db $build/5_3_eco.odb

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
write_summary $reports/5_3_eco_summary.txt [list $outcome]
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/5_3_eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical.txt
