# nlc_top useful skew at the capture registers of the routed database
source flow/nlc_top/load.tcl
source flow/nlc_top/eco_procs.tcl
source flow/nlc_top/reroute_procs.tcl
source flow/scripts/route_rounds.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_3_eco.odb
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count 14
set step_start [clock seconds]

# parasitics of the routed wires
# Nets that this stage changes get placement estimates, the rest keep their
# extracted parasitics.
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
est::set_parasitics_src placement
global_route -start_incremental
step_done parasitics

lassign [timing_misses] setup_before hold_before slew_before
set before [format "setup %.1f ps, hold %.1f ps, %d slew violations" $setup_before $hold_before $slew_before]
set input_violations [report_violations $reports/5_3_eco_drc.rpt]
puts "Skew input: $before, $input_violations router violations"
lassign [routed_state] routed_cells routed_nets

# port registers
# A register on a path from an input port or to an output port keeps its
# clock, since its arrival counts in the port skew. The clocks and the scan
# enable, which the functional mode holds, are left out.
set inputs [get_ports -quiet [lmap port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in {core_clk axi_clk scan_en}} continue
  set name
}]]
set port_registers [dict create]
foreach pin [concat [get_fanout -flat -endpoints_only -from $inputs] [get_fanin -flat -startpoints_only -to [all_outputs]]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts "Skew: [dict size $port_registers] port registers keep their clock"
step_done "port registers"

# The scan input's hold is left to the hold repair below, which buffers
# the short hop from the chain's previous register.
proc register_room {cell} {
  set name [get_full_name $cell]
  set room 1e9
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
    }
    foreach {pins property} [list [get_pins -quiet $name/Q*] slack_max [get_pins -quiet $name/D] slack_min] {
      foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
          set room [expr {min($room, $slack)}]
        }
      }
    }
    if {$mode eq "shift"} {
      set_case_analysis 0 [get_ports scan_en]
    }
  }
  return $room
}

proc scan_hold {cell} {
  set name [get_full_name $cell]
  unset_case_analysis [get_ports scan_en]
  set slack [expr {min([get_property [get_pins $name/SI] slack_min], [get_property [get_pins $name/SE] slack_min])}]
  set_case_analysis 0 [get_ports scan_en]
  return $slack
}

# late port registers
# The tree's west half reaches the south-west corner of the head last, and
# two of its port registers stand more than the specification's port skew
# (5% of the period, 47.05 ps at SS) after the mean of core_clk's registers. The
# clock buffers on the path of the latest port register are tried one size
# up, one at a time, and the change that brings the latest port register
# closest to the mean is kept, until it lies within the skew less the
# margin. Late arrivals at the slow corner stand in for the sign-off's
# midpoint of early and late, and lie at least as far from the mean.
set margin 10.0
set buffer_cell BUFx2_ASAP7_75t_L
set port_skew_target [expr {47.05 - $margin}]
set upsize {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}
proc mean_arrival {} {
  global register_clock_pins
  set total 0.0
  foreach pin $register_clock_pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  return [expr {$total / [llength $register_clock_pins]}]
}
proc latest_port_register {} {
  global core_port_registers
  set mean [mean_arrival]
  set latest ""
  set deviation -1e9
  foreach name [dict keys $core_port_registers] {
    set arrival [late_arrival $name/CLK]
    if {$arrival - $mean > $deviation} {
      set deviation [expr {$arrival - $mean}]
      set latest $name
    }
  }
  return [list $latest $deviation]
}
set register_clock_pins {}
set core_port_registers [dict create]
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    lappend register_clock_pins [get_full_name $pin]
    set name [get_full_name [$pin instance]]
    if {[dict exists $port_registers $name]} {
      dict set core_port_registers $name 1
    }
  }
}
lassign [latest_port_register] latest deviation
puts [format "Port skew: %s %.1f ps after the mean (late arrivals at SS)" $latest $deviation]
set resized 0
while {$deviation > $port_skew_target && $resized < 4} {
  set inst [sta::sta_to_db_inst [get_cells $latest]]
  set pin CLK
  set candidates {}
  while {1} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set pin A
    lappend candidates $inst
  }
  set best ""
  set best_deviation $deviation
  foreach buffer $candidates {
    set master [[$buffer getMaster] getName]
    if {![dict exists $upsize $master]} continue
    set bigger [dict get $upsize $master]
    replace_cell [$buffer getName] $bigger
    lassign [latest_port_register] trial_latest trial_deviation
    replace_cell [$buffer getName] $master
    if {$trial_deviation < $best_deviation - 1.0} {
      set best [list $buffer $bigger]
      set best_deviation $trial_deviation
    }
  }
  if {$best eq ""} break
  lassign $best buffer bigger
  puts [format "Port skew: %s to %s, %.1f ps -> %.1f ps" [$buffer getName] $bigger $deviation $best_deviation]
  replace_cell [$buffer getName] $bigger
  incr resized
  lassign [latest_port_register] latest deviation
}
puts [format "Port skew: %d clock buffers resized, latest port register %s %.1f ps after the mean" $resized $latest $deviation]

# early port registers
# A port register more than the skew less the margin before the mean gets
# BUFx2 cells in front of its clock pin, as the capture registers below do.
set mean [mean_arrival]
set delayed 0
foreach name [dict keys $core_port_registers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set cell [get_cells $name]
  set chain 0
  while {$mean - [late_arrival $name/CLK] > $port_skew_target && $chain < 3
         && [register_room $cell] >= $margin + 15.0} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [list "$name/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name skew_buffer -net_name skew_clock
    incr chain
    incr delayed
  }
  if {$chain} {
    puts [format "Port skew: %s delayed by %d buffers, %.1f ps before the mean" $name $chain \
      [expr {$mean - [late_arrival $name/CLK]}]]
  }
}
puts "Port skew: $delayed buffers ahead of early port registers"
step_done "port skew"

# capture clocks delayed
# The top's clock tree reaches the head's registers 60 to 110 ps after the
# east end of the spine, so the ring and window paths that run from the head
# to the spine's feed registers lose that time. Those feed registers have
# hundreds of ps of setup slack on their own outputs and of hold slack at
# their inputs, so a short chain of buffers ahead of the clock pin of each
# one that misses setup gives the path the time back. A chain grows one
# buffer at a time until the endpoint has the margin, and stops before the
# setup of the register's own outputs or the hold of its data input, in
# either mode, would come within the margin.
set max_chain 8

# endpoints first, since the paths go stale as the netlist changes
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set skewed 0
set added 0
set refused {}
foreach endpoint_name [lsort -unique $endpoints] {
  set endpoint [get_pins $endpoint_name]
  set cell [$endpoint instance]
  set name [get_full_name $cell]
  set slack [get_property $endpoint slack_max]
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $port_registers $name]} {
    lappend refused "$name (not a core register)"
    continue
  }
  set start_slack $slack
  set chain 0
  # a buffer's share, measured on the first one of each chain
  set step 25.0
  while {$slack < $margin && $chain < $max_chain && [register_room $cell] >= $margin + $step} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [list "$name/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name skew_buffer -net_name skew_clock
    incr chain
    incr added
    set new_slack [get_property $endpoint slack_max]
    if {$chain == 1} {
      set step [expr {max($new_slack - $slack, 5.0) + 2.0}]
    }
    set slack $new_slack
  }
  if {$chain} {
    incr skewed
  }
  puts [format "Skew: %s %.1f ps -> %.1f ps with %d buffers, room left %.1f ps, scan input hold %.1f ps" \
    $endpoint_name $start_slack $slack $chain [register_room $cell] [scan_hold $cell]]
}
foreach line $refused {
  puts "Skew: left alone, $line"
}
puts "Skew: $added buffers ahead of $skewed capture registers"
step_done "capture clocks"

# hold, both modes
# Mainly the scan inputs of the delayed registers. With no margin, one of
# them read -0.6 ps on the routed wires against +1.7 ps in the estimate.
repair_hold_both_modes 5
step_done repair_hold
join_region_drivers

# route of the changed nets
# The changes are short nets beside the feed registers, so every other net
# keeps its wires and its guides.
lassign [route_changed Skew $routed_cells $routed_nets $reports/5_4_skew_drc.rpt $build/logs/5_4_skew_maze.log] \
  changed nets violations cleared

set outcome "Skew cells [llength $changed], nets [expr {[llength $nets] + [llength $cleared]}], router violations $violations (input $input_violations)"
if {![design_is_routed] || $violations > $input_violations} {
  write_db $build/5_4_skew_failed.odb
  hand_on_input 5_3_eco 5_4_skew "SKEW NOT APPLIED: the route of the changed nets left [expr {[design_is_routed] ? {} : {nets unrouted and }}]$violations router violations against $input_violations on the input ($reports/5_4_skew_drc_not_applied.rpt), so the input is handed on unchanged"
  exit
}
puts $outcome
write_db $build/5_4_skew.odb

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
lassign [extract_stage 5_4_skew] setup_after hold_after slew_after
puts [format "Skew result: %s before, setup %.1f ps, hold %.1f ps, %d slew violations after" \
  $before $setup_after $hold_after $slew_after]
write_summary $reports/5_4_skew_summary.txt [list $outcome]
write_stage_reports 5_4_skew
step_done reports
