# nlc_tile detailed route
source flow/nlc_tile/load.tcl
source flow/scripts/load_report.tcl
source flow/scripts/route_rounds.tcl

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
load_stage 5_1_groute.odb
set reports $build/reports

# The router's result depends on its thread count, so the count is fixed
# here rather than taken from the make command line.
set_thread_count 8

# detailed route
# 30 passes, then one round of rip-up and reroute of 12 passes on the nets
# that the violations name (flow/scripts/route_rounds.tcl).
set violations [route_rounds::route $reports/5_2_route_drc.rpt $build/logs/5_2_route_maze.log 30 12 1]
if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}

# Violations that the router leaves are not a pass: the stage goes on so
# that the later stages and the sign-off run, and their count stands in the
# stage summary, in the log and in the report.
if {$violations > 0} {
  puts "WARNING: detailed route ends with $violations violations, see $reports/5_2_route_drc.rpt"
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/5_2_route.odb

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef

set summary [open $reports/5_2_route_summary.txt w]
puts $summary "router violations $violations"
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
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/5_2_route_timing.txt

report_register_loads 16 $reports/5_2_route_loads.txt * $control_registers
