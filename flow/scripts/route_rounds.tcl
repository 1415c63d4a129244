# Detailed route with a bounded number of router passes, then rounds of
# rip-up and reroute on the nets that the remaining violations name.
#
# The router can hold a few violations for tens of passes (a tile run held
# 11 from its 36th pass to its 45th, about an hour each ten passes), so the
# first route stops after a fixed number of passes. Each repair round takes
# the wires off every signal net named in the violation report and routes
# again, so that those nets are routed from their guides around the rest.
# What is left after the last round stays in the report and in the stage
# summary; it is not a pass.

namespace eval route_rounds {}

# signal nets named in a router violation report
proc route_rounds::report_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  # The report prints a name as the database holds it, escapes included
  # (feed_data\[1221\]), and a port's net without them.
  foreach word [regexp -all -inline {net:\S+} $text] {
    set name [string range $word 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "the violation report names net $name, which the design does not have"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return [lsort -unique $nets]
}

# route_rounds::route report maze_log passes repair_passes repair_rounds
# returns the number of violations left
proc route_rounds::route {report maze_log passes repair_passes repair_rounds} {
  detailed_route \
    -output_drc $report \
    -output_maze $maze_log \
    -droute_end_iter $passes \
    -drc_report_iter_step 4 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  for {set round 1} {$violations > 0 && $round <= $repair_rounds} {incr round} {
    file copy -force $report $report-before-repair-$round.rpt
    set nets [report_nets $report]
    set cleared 0
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "route repair round $round: $violations violations, wires taken off $cleared of [llength $nets] named signal nets"
    detailed_route \
      -output_drc $report \
      -droute_end_iter $repair_passes \
      -verbose 1
    set violations [detailed_route_num_drvs]
    puts "route repair round $round: $violations violations left"
  }
  return $violations
}
