# nlc_top detailed route
source flow/nlc_top/load.tcl
source flow/scripts/route_rounds.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_1_groute.odb
set reports $build/reports
file mkdir $reports

# The router's result depends on its thread count, so the count is fixed
# here rather than taken from the make command line. Nothing else runs
# beside the top's route in make signoff, so it takes 14 of the 15 cores
# (2 h 18 min on 8).
set_thread_count 14

# detailed route
# 16 passes, then one round of rip-up and reroute of 4 passes on the nets
# that the violations name (flow/scripts/route_rounds.tcl). A pass of the
# top takes 5 to 20 min, so the round is short. A report every four passes
# (5_2_route_drc.rpt-N.rpt) shows where the violations stay.
set violations [route_rounds::route $reports/5_2_route_drc.rpt $build/logs/5_2_route_maze.log 16 4 1]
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

write_summary $reports/5_2_route_summary.txt [list "router violations $violations"]
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/5_2_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_electrical.txt
