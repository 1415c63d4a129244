# nlc_top sizing in place of the last setup and slew misses on the routed database
source flow/nlc_top/load.tcl
source flow/nlc_top/eco_procs.tcl
source flow/nlc_top/reroute_procs.tcl
source flow/nlc_top/sizing_procs.tcl
source flow/scripts/route_rounds.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_5_slew.odb
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set_thread_count 14
set step_start [clock seconds]

# Why in place
# Two routes of changed nets near the LMS error filter, in the east part of
# the spine, failed on this layout: the skew stage's (capture clock buffers,
# 22 nets) and the slew stage's second round (8 cells resized, 26 nets; the
# legalizer moved four of them by a site or a row). Both stopped on DRT-1231
# at u_lms_error/_3613_/A and after the retry stayed at 33 and 98 router
# violations around the changes, where the slew stage's first round (44
# cells, 101 nets) had reached 0. So this stage takes only sizes that fit
# in the free sites beside the cell in its own row, keeps every other cell
# where it is, and routes the nets of the resized cells.

# free span of the row around each cell, in database units
proc row_spans {} {
  global block
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict set rows $y [list [list [$box xMin] [$box xMin] {}] [list [$box xMax] [$box xMax] {}]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }
  return $rows
}
set spans [row_spans]

# The origin at which a size of the cell fits between its neighbours, at its
# own origin or shifted left just enough, or "" where it does not fit.
proc fit_origin {inst size} {
  global spans
  set box [$inst getBBox]
  set left -1
  set right Inf
  foreach entry [dict get $spans [$box yMin]] {
    lassign $entry x0 x1 name
    if {$name eq [$inst getName]} continue
    if {$x1 <= [$box xMin]} {
      set left [expr {max($left, $x1)}]
    } elseif {$x0 >= [$box xMin]} {
      set right [expr {min($right, $x0)}]
    } else {
      return ""
    }
  }
  set width [[[ord::get_db] findMaster $size] getWidth]
  if {$right - $left < $width} {
    return ""
  }
  return [expr {min([$box xMin], $right - $width)}]
}

proc fits_in_place {inst size} {
  return [expr {[fit_origin $inst $size] ne ""}]
}

# A change kept: the cell takes its fitting origin, and the spans follow.
proc place_resized {inst} {
  global spans
  set box [$inst getBBox]
  set x [fit_origin $inst [[$inst getMaster] getName]]
  if {$x eq ""} {
    error "[$inst getName] no longer fits where it stands"
  }
  $inst setLocation $x [$box yMin]
  set box [$inst getBBox]
  set entries {}
  foreach entry [dict get $spans [$box yMin]] {
    if {[lindex $entry 2] ne [$inst getName]} {
      lappend entries $entry
    }
  }
  lappend entries [list [$box xMin] [$box xMax] [$inst getName]]
  dict set spans [$box yMin] $entries
}

# parasitics of the routed wires
read_spef -corner slow $build/5_5_slew.spef
read_spef -corner fast $build/5_5_slew.spef
est::set_parasitics_src placement
global_route -start_incremental
step_done parasitics

lassign [timing_misses] setup_before hold_before slew_before
set cap_before [sta::max_capacitance_violation_count]
set before [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]
set input_violations [report_violations $reports/5_5_slew_drc.rpt]
puts "Trim input: $before, $input_violations router violations"
lassign [routed_state] routed_cells routed_nets

# drivers over the slew limit
# Each driver takes the smallest size that fits and brings the net's cell
# pins within 95% of the limit. The nets left here are a few ps over, and
# a route of the resized pins alone moved such a net by less than 5%.
report_check_types -max_slew -max_capacitance -violators > $reports/5_6_trim_input.txt
set file [open $reports/5_6_trim_input.txt]
set text [read $file]
close $file
set section ""
set unsolved {}
foreach line [split $text \n] {
  if {$line in {"max slew" "max capacitance"}} {
    set section $line
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit]} continue
  if {$section ne "max slew"} {
    lappend unsolved "$pin_name (capacitance)"
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [$net getSigType] eq "CLOCK"} {
    lappend unsolved "$pin_name (driven by a port, a tile or a clock)"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set start [net_worst_slew $net]
  set chosen ""
  set violations [electrical_violations]
  foreach size [other_sizes $master] {
    if {[cell_area $size] <= [cell_area $master] || ![fits_in_place $inst $size]} continue
    replace_cell [$inst getName] $size
    if {[net_worst_slew $net] <= 0.95 * $limit && [electrical_violations] < $violations} {
      set chosen $size
      break
    }
    replace_cell [$inst getName] $master
  }
  if {$chosen eq ""} {
    lappend unsolved "$pin_name (no size fits and meets the limit)"
    continue
  }
  place_resized $inst
  puts [format "Trim: %s driven by %s %s, worst %.1f ps -> %s %.1f ps (estimate)" [$net getName] \
    [$inst getName] $master $start $chosen [net_worst_slew $net]]
}
foreach entry $unsolved {
  puts "Trim: slew left, $entry"
}
step_done "slew sizing"

# setup
set sized [setup_sizing 10 100 fits_in_place place_resized]
puts "Trim: [llength $sized] cells resized for setup"
step_done "setup sizing"

# Hold was +5.4 ps at FF on the input. Hold buffers would need new sites,
# so they are only added if the sizing took hold below 2 ps.
lassign [timing_misses] setup_estimate hold_estimate slew_estimate
if {$hold_estimate < 2.0} {
  repair_hold_both_modes 5
  step_done repair_hold
}

# route of the changed nets
lassign [route_changed Trim $routed_cells $routed_nets $reports/5_6_trim_drc.rpt $build/logs/5_6_trim_maze.log] \
  changed nets violations cleared
set outcome "Trim cells [llength $changed], nets [expr {[llength $nets] + [llength $cleared]}], router violations $violations (input $input_violations)"
if {![design_is_routed] || $violations > $input_violations} {
  write_db $build/5_6_trim_failed.odb
  hand_on_input 5_5_slew 5_6_trim "TRIM NOT APPLIED: the route of the changed nets left [expr {[design_is_routed] ? {} : {nets unrouted and }}]$violations router violations against $input_violations on the input ($reports/5_6_trim_drc_not_applied.rpt), so the input is handed on unchanged"
  exit
}
puts $outcome
write_db $build/5_6_trim.odb

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
lassign [extract_stage 5_6_trim] setup_after hold_after slew_after
set cap_after [sta::max_capacitance_violation_count]
set result [format "Trim result: %s before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations after" \
  $before $setup_after $hold_after $slew_after $cap_after]
puts $result
write_summary $reports/5_6_trim_summary.txt [list $outcome $result]
write_stage_reports 5_6_trim
step_done reports
