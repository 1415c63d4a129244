# nlc_tile scan enable ECO on the routed database
#
# The global-route stage repairs design rules with scan_en held at 0 by the
# functional mode's case analysis, so the scan enable tree keeps the long
# chain of BUFx24 that placement built, each driving 44 to 86 SE pins. Sign-off
# reads their slew against the 0.32 ns limit. This stage splits every net of
# that tree with more than max_sinks loads into placement clusters, gives
# each cluster its own buffer, places only the new buffers and routes the
# changed nets again.
source flow/nlc_tile/load.tcl
source flow/scripts/load_report.tcl
source flow/scripts/clone_registers.tcl

# fast corner
set slow_libs [lmap lib [get_libs *] {$lib name}]
foreach lib {
  AO_LVT_FF_nldm_211120.lib.gz
  INVBUF_LVT_FF_nldm_220122.lib.gz
  OA_LVT_FF_nldm_211120.lib.gz
  SEQ_LVT_FF_nldm_220123.lib
  SIMPLE_LVT_FF_nldm_211120.lib.gz
} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
set fast_libs [lmap lib [get_libs *_FF_*] {$lib name}]
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

set ::clock_tree_built 1
load_stage 5_2_route.odb
set reports $build/reports
set block [ord::get_db_block]

# The router's result depends on its thread count, so the count is fixed
# here rather than taken from the make command line.
set_thread_count 8

set max_sinks 16
set cluster_buffer BUFx4f_ASAP7_75t_L

# The nets of the scan enable tree: from the port through buffers and
# inverters. Each entry is the net and its other loads, as location leaves.
proc scan_enable_nets {block} {
  set result {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[register_loads::kind $master] in {buffer inverter}} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      } else {
        lappend leaves [list $iterm 0 {*}[register_loads::location $iterm]]
      }
    }
    lappend result [list $net $leaves]
  }
  return $result
}

proc worst_enable_slew {block} {
  set worst {0.0 none}
  foreach entry [scan_enable_nets $block] {
    foreach leaf [lindex $entry 1] {
      set iterm [lindex $leaf 0]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  return $worst
}

read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
unset_case_analysis [get_ports scan_en]
set before [worst_enable_slew $block]
set_case_analysis 0 [get_ports scan_en]

# split the crowded nets
global_route -start_incremental
set changed_nets {}
set new_insts {}
set index 0
foreach entry [scan_enable_nets $block] {
  lassign $entry net leaves
  if {[llength $leaves] <= $max_sinks} continue
  set groups [expr {int(ceil([llength $leaves] / double($max_sinks)))}]
  lappend changed_nets $net
  foreach cluster [register_loads::partition $leaves $groups] {
    set pins [lmap leaf $cluster {
      set iterm [lindex $leaf 0]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set centre [register_loads::centre [lmap leaf $cluster {lrange $leaf 2 3}]]
    set inst [sta::sta_to_db_inst [insert_buffer \
      -buffer_cell $cluster_buffer \
      -load_pins $pins \
      -location $centre \
      -buffer_name scan_en_eco$index \
      -net_name scan_en_eco$index]]
    lappend new_insts $inst
    incr index
  }
}
puts "Scan enable ECO: [llength $changed_nets] nets split into [llength $new_insts] clusters of at most $max_sinks loads."

# Only the new buffers move: every other cell is locked for the
# legalization and given back its status after it.
set statuses {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# The split nets lost most of their loads, so their wires go and they are
# routed again with the new nets.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# A trial left two violations from its 16th router pass to its 32nd, so the
# router stops after 20 passes here. If anything is left, the nets named in
# the violations lose their wires and are routed once more.
detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  set file [open $reports/5_3_eco_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^\s]+} [read $file]]]
  close $file
  file rename -force $reports/5_3_eco_drc.rpt $reports/5_3_eco_drc_first.rpt
  set cleared 0
  foreach name $names {
    set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "Scan enable ECO: $violations violations after the first route, $cleared nets cleared"
  detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1
  set violations [detailed_route_num_drvs]
}
if {![design_is_routed]} {
  error "the ECO's detailed route left nets unrouted"
}
if {$violations > 0} {
  write_db $build/5_3_eco_failed.odb
  error "the ECO's detailed route ends with $violations violations, see $reports/5_3_eco_drc.rpt"
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/5_3_eco.odb

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef

set summary [open $reports/5_3_eco_summary.txt w]
puts $summary "nets split [llength $changed_nets], buffers added [llength $new_insts] ($cluster_buffer, at most $max_sinks loads each)"
puts $summary "router violations $violations"
unset_case_analysis [get_ports scan_en]
set after [worst_enable_slew $block]
puts $summary [format "worst scan enable load slew, both corners: before %.1f ps (%s), after %.1f ps (%s)" \
  [expr {[lindex $before 0] * 1e12}] [lindex $before 1] [expr {[lindex $after 0] * 1e12}] [lindex $after 1]]
set_case_analysis 0 [get_ports scan_en]
foreach check {{func max} {func min} {shift min}} {
  lassign $check mode side
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach scene {slow fast} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts $summary [format "%-5s %-5s %-4s worst %8.1f ps  tns %9.1f ps" $mode \
      [expr {$side eq "max" ? "setup" : "hold"}] $scene [expr {$slack * 1e12}] [expr {$tns * 1e12}]]
  }
}
set_case_analysis 0 [get_ports scan_en]
close $summary
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/5_3_eco_timing.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_register_loads 16 $reports/5_3_eco_loads.txt * $control_registers
