# nlc_top routed database: extraction and reports
source flow/nlc_top/load.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_2_route.odb
set reports $build/reports

set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $reports/5_2_route_drc.rpt]]]
if {$violations > 0} {
  puts "WARNING: detailed route ends with $violations violations, see $reports/5_2_route_drc.rpt"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef

write_summary $reports/5_2_route_summary.txt [list "router violations $violations"]
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/5_2_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_electrical.txt
