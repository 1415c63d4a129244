# Flat timing of nlc_top with its eight tiles, one corner and mode per session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_dir $::env(FLAT_TOP_DIR)
set tile_dir $::env(FLAT_TILE_DIR)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set session ${corner}_$mode
file mkdir $out
file delete $out/$session.result

# Warnings while the design, the parasitics and the constraints are read
# count against the run, so each of those steps is captured.
set warnings {}
proc captured {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message options]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  lappend ::warnings {*}[regexp -all -inline -line {^Warning.*$} $log]
  if {$failed} {
    return -options $options $message
  }
  return $log
}

proc elapsed {step} {
  puts [format "%s: %.0f s" $step [expr {[clock milliseconds] / 1000.0 - $::start}]]
}
set start [expr {[clock milliseconds] / 1000.0}]

# Vt flavors in use
set netlists [list $top_dir/6_final.v $tile_dir/6_final.v]
set flavors {LVT 1}
foreach netlist $netlists {
  set file [open $netlist]
  set text [read $file]
  close $file
  foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(L|R|SL)\M} $text] {
    dict set flavors [dict get {L LVT R RVT SL SLVT} $suffix] 1
  }
}
puts "Vt flavors: [dict keys $flavors]"

# this corner's Liberty only
# The kit's SIMPLE libraries put timing groups on output pins, which OpenSTA
# reports thousands of times (STA-1212) and ignores.
suppress_msg 1212
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor [dict keys $flavors] {
  dict for {group date} $dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib*]
  }
}
set macros {fakeregfile_128x64 fakeram7_64x256}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
elapsed "Liberty"

# netlists
foreach netlist $netlists {
  read_verilog $netlist
}
captured {link_design nlc_top}
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nlc_tile" *] {get_full_name $cell}]]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
  error "tile copies found: $tiles"
}
elapsed "Link"

# parasitics, the tile's once for each copy
captured {read_spef $top_dir/6_final.spef}
foreach tile $tiles {
  captured {read_spef -path $tile $tile_dir/6_final.spef}
}
elapsed "Parasitics"

# port reference
# In the flat netlist at_mean_arrival would take the tiles' registers into its
# mean, while the top's sign-off sees the tiles and SRAMs as macros. The port
# delays must count from the same register, so a copy of the SDC calls
# at_top_mean_arrival instead.
set references {}
proc at_top_mean_arrival {name} {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    error "at_top_mean_arrival: no clock named $name"
  }
  if {[$clock is_virtual] || ![$clock is_propagated]} {
    error "at_top_mean_arrival: $name is not a propagated clock"
  }
  sta::worst_slack_cmd max

  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $::macros} continue
    if {[lindex [split [sta::get_full_name $pin] /] 0] in $::tiles} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found $name]} {
      dict set latencies $pin [lindex [dict values [dict get $found $name]] 0]
    }
  }
  set count [dict size $latencies]
  if {$count == 0} {
    error "at_top_mean_arrival: no register outside the tiles is clocked by $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / $count}]

  # nearest rising register
  set ranked {}
  foreach pin [dict keys $latencies] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set time [lindex [dict values [dict get $rising $name]] 0]
    lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $pin $time]
  }
  if {![llength $ranked]} {
    error "at_top_mean_arrival: $name reaches every top register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin time
  dict set ::references $name [list $label [sta::time_sta_ui $time] [sta::time_sta_ui $mean] $count]
  return [list -clock $name -reference_pin $pin]
}

set sdc constraints/nlc_top_$mode.sdc
set file [open $sdc]
set text [read $file]
close $file
if {[regexp {\mmean_clock_arrival\M} $text]} {
  error "$sdc uses mean_clock_arrival, which this script does not restrict to the top's registers"
}
if {![regsub -all {\[at_mean_arrival\s} $text {[at_top_mean_arrival } text]} {
  error "$sdc has no at_mean_arrival call"
}
set file [open $out/$session.sdc w]
puts -nonewline $file $text
close $file

# constraints, with both clock trees propagated
set ::clock_tree_built 1
captured {read_sdc $out/$session.sdc}
dict for {name reference} $references {
  lassign $reference pin time mean count
  puts [format "Port reference of %s: %s at %.1f ps, mean %.1f ps over %d top registers" $name $pin $time $mean $count]
}
elapsed "Constraints"

# annotation
# A driver whose net reaches no load has nothing to annotate. These are the
# tree builder's dummy loads (clkload*), unused SRAM outputs and unused inputs.
proc reaches_load {pin} {
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $pins finish
  return $found
}

set log [captured {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set partial 0
set section ""
foreach line [split $log \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$section eq "unannotated" && $pin ne "NULL" && ![reaches_load $pin]} continue
    incr $section
  }
}
puts "Unannotated drivers: $unannotated, partially annotated: $partial"

# slack
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_slack [worst_slack -min]
set hold_tns [total_negative_slack -min]
elapsed "Timing"

# worst slack by where the paths end, in the tiles or in the top
set split {}
foreach pin [sta::endpoints] {
  set owner [expr {[string match u_tile* [get_full_name $pin]] ? "tiles" : "top"}]
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} continue
    set key ${side}_slack_$owner
    if {![dict exists $split $key] || $slack < [dict get $split $key]} {
      dict set split $key $slack
    }
  }
}

# FLAT_ENDPOINT names a pin inside the tile whose slack is kept for every
# copy. The negative test watches the path that it broke.
set watched {}
if {[info exists ::env(FLAT_ENDPOINT)] && $::env(FLAT_ENDPOINT) ne ""} {
  foreach tile $tiles {
    set pin [sta::find_pin $tile/$::env(FLAT_ENDPOINT)]
    if {$pin eq "NULL"} {
      error "$tile/$::env(FLAT_ENDPOINT) not found"
    }
    lappend watched [format "endpoint %s %s %s" $tile [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

foreach {side path_delay} {setup max hold min} {
  report_checks -path_delay $path_delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/${session}_$side.rpt
}

# unconstrained endpoints and the other setup checks
set log [captured {check_setup -verbose}]
set file [open $out/${session}_check_setup.rpt w]
puts -nonewline $file $log
close $file
set unconstrained 0
set findings 0
foreach {match count what} [regexp -all -inline -line {^Warning: There (?:are|is) (\d+) (.*)\.$} $log] {
  if {$what eq "unconstrained endpoints" || $what eq "unconstrained endpoint"} {
    set unconstrained $count
  } else {
    incr findings $count
  }
}

# slew against Liberty's limits
# The tile's timing view carries no transition limit on its pins, so the
# top's sign-off cannot see the slew that the top's nets bring into a tile.
# Here the tiles' own cells are timed with those nets.
set slew_report $out/${session}_slew.rpt
report_check_types -max_slew -violators > $slew_report
set file [open $slew_report]
set text [read $file]
close $file
set slew_pins [dict create tiles {} top {}]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
    set owner [expr {[string match u_tile* $name] ? "tiles" : "top"}]
    dict set slew_pins $owner $name [lmap value [list $slew $limit] {
      expr {[sta::time_ui_sta $value] * 1e12}
    }]
  }
}
set slew_count [sta::max_slew_violation_count]
set listed [expr {[dict size [dict get $slew_pins tiles]] + [dict size [dict get $slew_pins top]]}]
if {$listed != $slew_count} {
  error "slew report lists $listed pins, the count is $slew_count"
}

# mean clock arrival at the registers of each tile copy and of the top
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_tile[0-7])/} $name -> tile] ? $tile : "top"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} continue
  dict lappend arrivals $owner [expr {($late + $early) / 2.0}]
}
elapsed "Reports"

# results for the summary
set result [open $out/$session.result.part w]
foreach key {setup_slack setup_tns hold_slack hold_tns unannotated partial unconstrained findings} {
  puts $result [format "%s %s" $key [set $key]]
}
dict for {key slack} $split {
  puts $result "$key $slack"
}
foreach line $watched {
  puts $result $line
}
dict for {name reference} $references {
  lassign $reference pin time mean count
  puts $result [format "reference %s %s %.1f %.1f %d" $name $pin $time $mean $count]
}
foreach owner {tiles top} {
  set pins [dict get $slew_pins $owner]
  puts $result "slew_violations_$owner [dict size $pins]"
  set worst ""
  dict for {name figures} $pins {
    if {$worst eq "" || [lindex $figures 0] > [lindex $worst 1]} {
      set worst [list $name {*}$figures]
    }
  }
  if {$worst ne ""} {
    puts $result "slew_worst_$owner $worst"
  }
}
puts $result "warnings [llength $warnings]"
foreach warning [lrange $warnings 0 9] {
  puts $result "warning $warning"
}
foreach owner [concat top $tiles] {
  if {![dict exists $arrivals $owner]} {
    error "no clocked register found in $owner"
  }
  set times [dict get $arrivals $owner]
  puts $result [format "arrival %s %.1f %d" $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
close $result
file rename -force $out/$session.result.part $out/$session.result
