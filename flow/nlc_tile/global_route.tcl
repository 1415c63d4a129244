# nlc_tile global route and timing repair on its parasitics
source flow/nlc_tile/load.tcl
source flow/scripts/load_report.tcl
source flow/scripts/scan_enable_tree.tcl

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

# The scan enable tree that placement built has BUFx24 stages driving 44 to
# 86 SE pins each. Their slew met the limit on global-route parasitics
# (repair found none to fix even with a 10% margin) but broke it on the
# extracted ones at sign-off: 14 SE pins at TT and 21 at FF, up to 0.3436 ns
# against 0.32 ns. So every net of the tree with more than 16 loads is split
# into placement clusters, each behind its own buffer, before the route, and
# the repair after it sees the new nets with scan_en free. (Split inside the
# incremental route, insert_buffer stopped the session with SIGFPE in the
# detailed placer's pointOffMacro.)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set before_split [worst_enable_slew [ord::get_db_block]]
lassign [split_scan_enable [ord::get_db_block] 16 BUFx4f_ASAP7_75t_L] split_nets split_buffers
set_case_analysis 0 [get_ports scan_en]
puts [format "Scan enable tree: %d nets split into %d clusters of at most 16 loads; worst load slew before %.1f ps (%s), placement parasitics" \
  [llength $split_nets] [llength $split_buffers] [lindex $before_split 0] [lindex $before_split 1]]
detailed_placement
check_placement -verbose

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
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
# The inputs keep 5 ps of the hold margin, as at the clock tree stage.
set_input_delay {*}$outside -min 10 $data_inputs
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 15
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 $data_inputs
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $reports/5_1_congestion_repair.rpt
global_connect

# reports
estimate_parasitics -global_routing
set summary [open $reports/5_1_groute_summary.txt w]
puts $summary "global route overflow $overflow"
unset_case_analysis [get_ports scan_en]
set after_split [worst_enable_slew [ord::get_db_block]]
set_case_analysis 0 [get_ports scan_en]
puts $summary [format "scan enable tree: %d nets split into %d clusters; worst load slew %.1f ps before the split (placement parasitics), %.1f ps after repair (%s)" \
  [llength $split_nets] [llength $split_buffers] [lindex $before_split 0] \
  [lindex $after_split 0] [lindex $after_split 1]]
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
