# Worst slack of the routed nlc_tile by pipeline stage, in openroad, one corner per session
# env: SLACK_ODB, SLACK_SPEF, SLACK_STAGES, SLACK_CORNER (SS, TT or FF), SLACK_CHECK (setup or hold), SLACK_REPORT

proc fail {message} {
  puts "STAGE SLACK FAIL: $message"
  exit 1
}

foreach name {SLACK_ODB SLACK_SPEF SLACK_STAGES SLACK_CORNER SLACK_CHECK SLACK_REPORT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set odb $::env(SLACK_ODB)
set spef $::env(SLACK_SPEF)
set stages_file $::env(SLACK_STAGES)
set corner $::env(SLACK_CORNER)
set check $::env(SLACK_CHECK)
set report_file $::env(SLACK_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc constraints/nlc_tile_func.sdc
foreach file [list $odb $spef $stages_file $sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {$check ni {setup hold}} {
  fail "SLACK_CHECK is $check, not setup or hold"
}
set side [dict get {setup max hold min} $check]
file delete -force $report_file

if {[catch {

read_db $odb

# this corner's Liberty, for the Vt flavors that the tile uses
source flow/scripts/corner_liberty.tcl
read_corner_liberty $platform $corner

# stage groups
set groups {}
proc group {name args} {
  global groups
  if {[dict exists $groups $name]} {
    error "$name is given twice in the stage table"
  }
  dict set groups $name $args
}
source $stages_file
if {![dict size $groups]} {
  error "$stages_file gives no stage"
}

# Every register belongs to exactly one group, and every pattern finds a register.
set members {}
set used {}
set unmatched {}
set ambiguous {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  set name [get_full_name $cell]
  set found {}
  dict for {group patterns} $groups {
    set hit 0
    foreach pattern $patterns {
      if {[regexp -- $pattern $name]} {
        dict set used $group $pattern 1
        set hit 1
      }
    }
    if {$hit} {
      lappend found $group
    }
  }
  switch [llength $found] {
    0 { lappend unmatched $name }
    1 { dict lappend members [lindex $found 0] $cell }
    default { lappend ambiguous "$name ([join $found {, }])" }
  }
}
set unused {}
dict for {group patterns} $groups {
  foreach pattern $patterns {
    if {![dict exists $used $group $pattern]} {
      lappend unused "$group $pattern"
    }
  }
}
if {[llength $unmatched]} {
  error "[llength $unmatched] registers match no stage, such as [lindex [lsort $unmatched] 0]"
}
if {[llength $ambiguous]} {
  error "[llength $ambiguous] registers match more than one stage, such as [lindex $ambiguous 0]"
}
if {[llength $unused]} {
  error "stage patterns that match no register: [join $unused {; }]"
}
puts "[dict size $members] stages, [llength [all_registers -edge_triggered -cells]] registers"

# timing, func mode, extracted parasitics
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

set rows {}
foreach group [dict keys $groups] {
  set cells [dict get $members $group]
  set worst Inf
  set endpoint ""
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_$side]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
        set endpoint $pin
      }
    }
  }
  if {$endpoint eq ""} {
    error "stage $group has no timed register input"
  }

  # The path's pins run back from the endpoint into the clock tree, so the
  # startpoint is the first register clock pin met, or else an input port.
  set path [lindex [find_timing_paths -to $endpoint -path_delay $side -group_path_count 1] 0]
  set pins [[$path path] pins]
  set startpoint [lindex $pins end]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set startpoint $pin
      break
    }
  }
  set startpoint [get_full_name $startpoint]
  lappend rows [list $group [llength $cells] $worst [get_full_name $endpoint] $startpoint]
}

set report [open $report_file w]
puts $report "nlc_tile worst $check slack at $corner by pipeline stage, func mode"
puts $report "$odb, $spef"
puts $report [format "%-6s %9s %11s  %-60s %s" stage registers "slack (ps)" endpoint startpoint]
foreach row $rows {
  lassign $row group count slack endpoint startpoint
  puts $report [format "%-6s %9d %11.1f  %-60s %s" $group $count $slack $endpoint $startpoint]
}
close $report
puts [exec cat $report_file]

} message]} {
  fail $message
}
puts "STAGE SLACK: $corner $check, [llength $rows] stages, report $report_file"
