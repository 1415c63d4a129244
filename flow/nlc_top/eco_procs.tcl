# Steps shared by the nlc_top stages that change the routed database

proc step_done {name} {
  global step_start
  set now [clock seconds]
  puts [format "ECO step %-22s %5d s" $name [expr {$now - $step_start}]]
  set step_start $now
}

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

# {cells nets}: each cell's master and location, each net's terminals
proc routed_state {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_terminals $net]
  }
  return [list $cells $nets]
}

# Cells that the repair left alone are locked, so only new and resized
# cells move and the routed wires of the rest stay valid. The displacement
# is in um, horizontal and vertical. At the top's 70% a resized buffer found
# no site within 50 x 20 um (DPL-0036), so a failed legalization is tried
# once more with four times the reach.
proc legalize_changed {routed_cells {displacement {50 20}}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement -max_displacement $displacement} message]} {
    puts "legalization within $displacement um failed ($message), trying again with four times the reach"
    detailed_placement -max_displacement [lmap reach $displacement {expr {4 * $reach}}]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# {cells nets} that differ from the routed state
proc changed_since {routed_cells routed_nets} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
  return [list $changed [lsort -unique $nets]]
}

# Detailed route in passes and rip-up rounds (route_rounds::route). An
# existing wire that ends on a worker's edge over a scan flip-flop's long SE
# pin can stop the router (DRT-1231). That net's wires then come off and the
# route starts again, at most five times. Returns the violations left and
# the nets whose wires came off.
proc route_with_retries {report maze_log passes repair_passes repair_rounds} {
  set block [ord::get_db_block]
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_rounds::route $report $maze_log $passes $repair_passes $repair_rounds} result]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return [list $result $cleared]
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
    lappend cleared $net
    step_done "route attempt $attempt"
  }
}

# The stage's input goes on unchanged when its route fails, so that the
# sign-off judges a routed top. The summary and the log say so first. The
# failed route's violations move to <output>_drc_not_applied.rpt, and the
# input's report takes the output's name, since the next stage compares its
# own route with the violations of that report.
proc hand_on_input {input output outcome} {
  global build reports
  puts $outcome
  if {[file exists $reports/${output}_drc.rpt]} {
    file rename -force $reports/${output}_drc.rpt $reports/${output}_drc_not_applied.rpt
  }
  file copy -force $reports/${input}_drc.rpt $reports/${output}_drc.rpt
  file copy -force $build/$input.odb $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  foreach file [list $build/$output.odb $build/$output.spef] {
    file mtime $file [clock seconds]
  }
  set file [open $reports/${input}_summary.txt]
  set input_summary [read $file]
  close $file
  set file [open $reports/${output}_summary.txt w]
  puts $file $outcome
  puts -nonewline $file $input_summary
  close $file
  file copy -force $reports/${input}_timing.txt $reports/${output}_timing.txt
  file copy -force $reports/${input}_electrical.txt $reports/${output}_electrical.txt
}
