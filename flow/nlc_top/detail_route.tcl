# nlc_top detailed route
source flow/nlc_top/load.tcl
source flow/scripts/route_rounds.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_1_groute.odb
set reports $build/reports
set report $reports/5_2_route_drc.rpt
file mkdir $reports

# The router's result depends on its thread count, so the count is fixed
# here rather than taken from the make command line. The last runs took
# 2 h 18 min on 8 threads and 2 h 13 min on 14, so 10 leave cores for the
# rest of make signoff at little cost.
set_thread_count 10

# 16 passes; a report every four passes (5_2_route_drc.rpt-N.rpt) shows
# where the violations stay
set violations [route_rounds::route $report $build/logs/5_2_route_maze.log 16 4 0]
if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}
puts "detailed route: $violations violations after the router's passes"

# The database is written ahead of any extraction, which drops the router's
# patches. Extraction and the reports follow in route_reports.tcl.
write_db $build/5_2_route_passes.odb
file copy -force $report $reports/5_2_route_drc_passes.rpt
if {$violations == 0} {
  file rename -force $build/5_2_route_passes.odb $build/5_2_route.odb
  exit
}

# rip-up round
# The round takes the wires off every signal net that the report names and
# routes 4 passes. The last top route went from 4 violations to 18 in such a
# round, so its result is kept only when it has fewer. It runs in this
# session because a new one fails pin access on routed scan enable pins
# (DRT-1231), and the database that is kept is the one that the reports read.
set nets [route_rounds::report_nets $report]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rip-up round: wires taken off [llength $nets] named signal nets"
detailed_route -output_drc $reports/5_2_route_drc_round.rpt -droute_end_iter 4 -verbose 1
set round [detailed_route_num_drvs]

if {$round < $violations && [design_is_routed]} {
  write_db $build/5_2_route.odb
  file copy -force $reports/5_2_route_drc_round.rpt $report
  puts "rip-up round: $round violations left, its result is kept"
} else {
  file rename -force $build/5_2_route_passes.odb $build/5_2_route.odb
  file copy -force $reports/5_2_route_drc_passes.rpt $report
  puts "rip-up round: $round violations left, its input ($violations) is kept"
}
