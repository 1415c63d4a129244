# nlc_tile global route and timing repair on its parasitics
source flow/nlc_tile/load.tcl
source flow/scripts/load_report.tcl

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
load_stage 4_cts.odb
set reports $build/reports

# global route
# Without -allow_congestion the router stops the stage on overflow, and the
# congestion report shows where.
# The band along the south edge holds the 300-odd pins with their capture
# registers and hold buffers, and overflowed on M3 at 0.25 while the rest of
# the tile used a third of its tracks.
set_global_routing_layer_adjustment M2-M5 0.15
pin_access
utl::teeStringBegin
global_route \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)} $route_log -> overflow]} {
  error "the router's log gives no overflow figure"
}

# repair on global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_before_repair.txt
report_worst_slack -min >> $reports/5_1_before_repair.txt
report_tns >> $reports/5_1_before_repair.txt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $reports/5_1_congestion_repair.rpt
global_connect

# reports
estimate_parasitics -global_routing
set summary [open $reports/5_1_groute_summary.txt w]
puts $summary "global route overflow $overflow"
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

report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/5_1_groute_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_groute_electrical.txt
report_register_loads 16 $reports/5_1_groute_loads.txt * $control_registers

write_db $build/5_1_groute.odb
