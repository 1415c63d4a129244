# nlc_top repair of slew, load capacitance and setup on the routed database,
# by sizing the cells, with buffers only where no size meets the slew limit
source flow/nlc_top/load.tcl
source flow/nlc_top/eco_procs.tcl
source flow/nlc_top/reroute_procs.tcl
source flow/nlc_top/sizing_procs.tcl
source flow/scripts/route_rounds.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_4_skew.odb
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set_thread_count 14
set step_start [clock seconds]

# parasitics of the routed wires
read_spef -corner slow $build/5_4_skew.spef
read_spef -corner fast $build/5_4_skew.spef
set input_violations [report_violations $reports/5_4_skew_drc.rpt]
set outcomes {}

# Rounds of repair
# The reroute of the changed nets moves the wires of their neighbours, which
# can take a net that was just under a limit over it (place5668 in the
# first sign-off of this stage, 1.8 ps over). So the stage repeats the
# repair on the new extraction, at most three rounds, until no pin is over
# a limit and setup is met.
foreach round {1 2 3} {
  set suffix [expr {$round == 1 ? "" : "_$round"}]
  est::set_parasitics_src placement
  global_route -start_incremental
  step_done "round $round parasitics"

  lassign [timing_misses] setup_before hold_before slew_before
  set cap_before [sta::max_capacitance_violation_count]
  set before [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup_before $hold_before $slew_before $cap_before]
  puts "Slew round $round input: $before, $input_violations router violations"
  lassign [routed_state] routed_cells routed_nets

  # nets over the limits
  # A pin over the slew limit names its own net, or for an output pin the net
  # that it drives, since a driver's output slew follows the load that it
  # sees. A pin over its capacitance limit is the driver of its net.
  report_check_types -max_slew -max_capacitance -violators > $reports/5_5_slew_input$suffix.txt
  set file [open $reports/5_5_slew_input$suffix.txt]
  set text [read $file]
  close $file
  set repair_nets [dict create]
  set load_nets [dict create]
  set slew_nets 0
  set limit Inf
  set section ""
  foreach line [split $text \n] {
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
      set section $line
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name pin_limit]} continue
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {$section eq "max slew"} {
      if {![dict exists $repair_nets [$net getName]]} {
        incr slew_nets
      }
      set limit [expr {min($limit, $pin_limit)}]
    } elseif {$section eq "max capacitance"} {
      dict set load_nets [$net getName] 1
    } else {
      error "5_5_slew_input$suffix.txt: violation outside the slew and capacitance sections: $line"
    }
    dict set repair_nets [$net getName] $net
  }
  if {$slew_nets != $slew_before} {
    puts "Slew: $slew_nets nets behind $slew_before pins over the limit"
  }
  if {[dict size $load_nets] != $cap_before} {
    error "5_5_slew_input$suffix.txt names [dict size $load_nets] drivers over their capacitance limit, the analysis $cap_before"
  }

  # driver sizes
  # Most of the slew on these nets is the driver's own transition into the
  # routed load, so each driver takes the smallest size of its function that
  # brings the net's cell pins within 90% of the slew limit and, for a driver
  # over its capacitance limit, takes it under that limit, which keeps the
  # wires of every other net as they are. The 10% covers the reroute of the
  # resized pins.
  set target [expr {$limit == Inf ? Inf : 0.9 * $limit}]
  set resized 0
  set unsolved {}
  foreach name [dict keys $repair_nets] {
    set net [dict get $repair_nets $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [$net getSigType] eq "CLOCK"} {
      puts "Slew: left alone, $name (driven by a port, a tile or a clock)"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set slew_before [net_worst_slew $net]
    if {![regexp {^(.*?)x(p?[0-9]+f?)_ASAP7_75t_L$} $master -> base]} {
      lappend unsolved $name
      continue
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_L] {
      set size [get_name $cell]
      if {$size ne $master && [cell_area $size] >= [cell_area $master]} {
        lappend sizes [list $size [cell_area $size]]
      }
    }
    set chosen ""
    set load_violations [sta::max_capacitance_violation_count]
    foreach size [lsort -integer -index 1 [lsort -unique $sizes]] {
      replace_cell [$inst getName] [lindex $size 0]
      if {[net_worst_slew $net] <= $target
          && (![dict exists $load_nets $name] || [sta::max_capacitance_violation_count] < $load_violations)} {
        set chosen [lindex $size 0]
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell [$inst getName] $master
      lappend unsolved $name
      puts [format "Slew: %s driven by %s, worst %.1f ps, no size within the target" $name $master $slew_before]
      continue
    }
    incr resized
    puts [format "Slew: %s driven by %s, worst %.1f ps -> %s %.1f ps (estimate)" $name $master $slew_before \
      $chosen [net_worst_slew $net]]
  }
  puts "Slew: $resized drivers resized, [llength $unsolved] nets left to buffer"

  # buffers where no size suffices
  # The net is split at a wire length of 80 um and repaired with a 20% slew
  # margin, as for the long spine nets before the route.
  set max_length [sta::distance_ui_sta 80.0]
  foreach name $unsolved {
    set net [dict get $repair_nets $name]
    set driver [$net getFirstOutput]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slew_before [net_worst_slew $net]
    rsz::repair_net_cmd [$driver_pin net] $max_length 20.0 0.0
    puts [format "Slew: %s buffered, worst %.1f ps -> %.1f ps (estimate)" $name $slew_before [net_worst_slew $net]]
  }
  step_done "round $round slew repair"

  # setup, with 10 ps of margin for the route of the resized cells' pins
  set sized [setup_sizing 10 100]
  puts "Setup: [llength $sized] cells resized"
  step_done "round $round setup sizing"

  # hold, both modes
  # The worst hold at FF on the input is +1.1 ps, 6.6 ps below the estimate of
  # the stage before, so the hold repair keeps a 5 ps margin on the routed
  # figures.
  repair_hold_both_modes 5
  step_done "round $round repair_hold"
  join_region_drivers

  # route of the changed nets
  lassign [route_changed Slew $routed_cells $routed_nets $reports/5_5_slew_drc.rpt $build/logs/5_5_slew_maze.log "round $round "] \
    changed nets violations cleared

  set outcome "Slew round $round cells [llength $changed], nets [expr {[llength $nets] + [llength $cleared]}], router violations $violations (input $input_violations)"
  if {![design_is_routed] || $violations > $input_violations} {
    write_db $build/5_5_slew_failed.odb
    set failure "the route of the changed nets left [expr {[design_is_routed] ? {} : {nets unrouted and }}]$violations router violations against $input_violations on the input ($reports/5_5_slew_drc_not_applied.rpt)"
    if {$round == 1} {
      hand_on_input 5_4_skew 5_5_slew "SLEW NOT APPLIED: $failure, so the input is handed on unchanged"
      exit
    }
    # The previous round's database, parasitics and reports stay as written,
    # and its violations report takes the stage's name again.
    file rename -force $reports/5_5_slew_drc.rpt $reports/5_5_slew_drc_not_applied.rpt
    file copy -force $reports/5_5_slew_drc_kept.rpt $reports/5_5_slew_drc.rpt
    set summary [open $reports/5_5_slew_summary.txt]
    set text [read $summary]
    close $summary
    set summary [open $reports/5_5_slew_summary.txt w]
    puts $summary "SLEW ROUND $round NOT APPLIED: $failure, so round [expr {$round - 1}] is handed on"
    puts -nonewline $summary $text
    close $summary
    puts "SLEW ROUND $round NOT APPLIED: $failure"
    exit
  }
  puts $outcome
  lappend outcomes $outcome
  write_db $build/5_5_slew.odb
  file copy -force $reports/5_5_slew_drc.rpt $reports/5_5_slew_drc_kept.rpt

  # reports on extracted parasitics
  if {$round == 1} {
    define_process_corner -ext_model_index 0 X
  }
  lassign [extract_stage 5_5_slew] setup_after hold_after slew_after
  set cap_after [sta::max_capacitance_violation_count]
  set result [format "Slew round %d result: %s before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations after" \
    $round $before $setup_after $hold_after $slew_after $cap_after]
  puts $result
  lappend outcomes $result
  write_summary $reports/5_5_slew_summary.txt $outcomes
  write_stage_reports 5_5_slew
  step_done "round $round reports"
  if {$slew_after == 0 && $cap_after == 0 && $setup_after >= 0} break
  set input_violations $violations
}
