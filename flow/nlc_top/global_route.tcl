# nlc_top global route and timing repair on its parasitics
source flow/nlc_top/load.tcl
define_scenes
set ::clock_tree_built 1
load_stage 4_cts.odb
set reports $build/reports
file mkdir $reports

# global route
# The tiles block M1 to M5, so over them only M6 runs east-west and M7
# north-south. M6 and M7 keep their whole capacity, since most of the spine's
# buses have to leave it for M6 over the tiles (see tile_abstract_extent).
set_global_routing_layer_adjustment M2-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
pin_access
utl::teeStringBegin
global_route \
  -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $route_log -> overflow]} {
  error "the router's log gives no overflow figure"
}
if {$overflow > 0} {
  set report [open $reports/5_1_congestion.rpt]
  set text [read $report]
  close $report
  set worst [lrange [lsort -integer -decreasing -index 0 [lmap {all capacity usage box} \
    [regexp -all -inline {capacity:(\d+) usage:(\d+) overflow:\d+\s+bbox = (\([^\n]*)} $text] \
    {list [expr {$usage - $capacity}] $box}]] 0 19]
  foreach entry $worst {
    puts "overflow [lindex $entry 0] at [lindex $entry 1]"
  }
  error "global route ends with overflow $overflow, see $reports/5_1_congestion.rpt"
}

# repair on global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_before_repair.txt
report_worst_slack -min >> $reports/5_1_before_repair.txt
report_tns >> $reports/5_1_before_repair.txt

# The long spine nets are rerouted with detours once the repair buffers are
# legalized, so their slew comes out higher than repair_design estimated. The
# routed slew of the broadcast buses to the tiles was 1.18 (median) to 1.44
# times the global-route estimate, and a margin of 20% on the slew limit left
# 101 pins over it. A margin of 25% covers a ratio of 1.33, and the ECO stage
# repairs the rest on the routed wires. A trial at 35% took 472 long-wire
# buffers here, lost 33 ps of setup and crowded the spine where the buses
# leave the head.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports scan_en]
join_region_drivers
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $reports/5_1_congestion_design.rpt

# Setup is repaired outside the router's incremental mode and the whole
# design routed again after it, because the incremental update during
# repair_timing stopped the router with GRT-0229 (an edge usage of 65535, an
# underflow of the router's count) on the first top with the error filter of
# software-set zeros.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
join_region_drivers
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_route \
  -allow_congestion \
  -congestion_report_file $reports/5_1_congestion_repair.rpt

# second round
# Repair buffers that fall over a tile are legalized into the spine or the
# head, and the rerouted nets then break the slew limit again, so the design
# rules are repaired once more on the new routes, and hold after them. A
# second setup repair here stopped the router with GRT-0228 (an edge usage of
# 65535).
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports scan_en]
# Hold margin: the last clean-checkout run repaired with 5 ps and read
# +4.4 ps at FF here, then -7.3 ps on the routed database, a loss of 11.7 ps
# between global route and extraction, so the margin is 12 ps. A trial at
# 15 ps took 711 hold buffers here, against 123 at 5, and left the top
# 0.2 points under its utilization ceiling. The ECO stage repairs what the
# routed wires take beyond the margin.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 12
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells */HB*]
join_region_drivers
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $reports/5_1_congestion_repair2.rpt
global_connect

# reports
estimate_parasitics -global_routing
lassign [placed_area] cell_area row_area cells
write_summary $reports/5_1_groute_summary.txt [list "global route overflow $overflow" \
  [format "cells %d, cell area %.1f um2, utilization %.1f%%" $cells $cell_area [expr {100 * $cell_area / $row_area}]]]
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/5_1_groute_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_groute_electrical.txt

write_db $build/5_1_groute.odb
