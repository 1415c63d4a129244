# nlc_top abstract and timing views for chip integration, one corner per session
# env: VIEW_SOURCE (final top database), VIEW_CORNER (SS, TT or FF), VIEW_DIR, TILE_VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set view_dir $::env(VIEW_DIR)
set tile_views $::env(TILE_VIEWS)
file mkdir $view_dir

read_db $source

# Only this corner's Liberty is loaded: the kit's cells for the Vt flavors
# in use and the tile's view of the same corner. The SRAMs have a typical
# view only, which serves every corner with the SDC's 10% derate.
source flow/scripts/corner_liberty.tcl
read_corner_liberty $platform $corner
read_liberty $tile_views/nlc_tile_$corner.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# parasitics of the final stage
read_spef [file rootname $source].spef

# The top's functional SDC gives every input a driving cell, the clock ports
# too, and write_timing_model would count the clock driver's delay into
# every arc. So the clock ports are left out of set_driving_cell while the
# SDC is read. read_sdc runs each command at the global level, which is
# where the command is replaced.
rename ::set_driving_cell ::set_driving_cell_on_all
proc ::set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {core_clk axi_clk}} {
      lappend ports $port
    }
  }
  ::set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
}

# The scan enable is freed again so that the view keeps the scan arcs that
# the shift mode needs.
set ::clock_tree_built 1
read_sdc constraints/nlc_top_func.sdc
unset_case_analysis [get_ports scan_en]
rename ::set_driving_cell {}
rename ::set_driving_cell_on_all ::set_driving_cell

# write_timing_model takes the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nlc_top_$corner -cell_name nlc_top $view_dir/nlc_top_$corner.lib

# port limits
# write_timing_model gives the ports no transition or load limit. Every
# input port drives kit cells, whose pins take at most 320 ps, so that is
# the input ports' max_transition. An output port's max_capacitance is the
# load at which the model's own rise or fall transition reaches 320 ps,
# interpolated in its tables, so that a chip that keeps within it keeps the
# block's output drivers within the kit's limit. An output without a timing
# arc gets no limit.
set slew_limit 320.0
set file [open $view_dir/nlc_top_$corner.lib]
set lines [split [read $file] \n]
close $file
set pin ""
set limits [dict create]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    dict set limits $pin direction ""
    continue
  }
  if {[regexp {^    (\}|bus\()} $line]} {
    set pin ""
  }
  if {$pin eq ""} continue
  if {[regexp {^      direction : (\w+);$} $line -> direction]} {
    dict set limits $pin direction $direction
  } elseif {[regexp {^      capacitance : } $line]} {
    dict set limits $pin line $index
  } elseif {[regexp {^        (rise|fall)_transition\(} $line]} {
    regexp {index_1\("([^"]+)"\)} [lindex $lines [expr {$index + 1}]] -> loads
    regexp {values\("([^"]+)"\)} [lindex $lines [expr {$index + 2}]] -> slews
    set loads [split [string map {" " ""} $loads] ,]
    set slews [split [string map {" " ""} $slews] ,]
    set max_load [lindex $loads end]
    for {set point 1} {$point < [llength $loads]} {incr point} {
      lassign [lrange $loads [expr {$point - 1}] $point] load0 load1
      lassign [lrange $slews [expr {$point - 1}] $point] slew0 slew1
      if {$slew1 >= $slew_limit} {
        set max_load [expr {$load0 + ($load1 - $load0) * ($slew_limit - $slew0) / ($slew1 - $slew0)}]
        break
      }
    }
    if {[lindex $slews 0] >= $slew_limit} {
      error "pin $pin reaches $slew_limit ps at its smallest load in the $corner view"
    }
    if {![dict exists $limits $pin max_load] || $max_load < [dict get $limits $pin max_load]} {
      dict set limits $pin max_load $max_load
    }
  }
}
set additions [dict create]
dict for {pin limit} $limits {
  set direction [dict get $limit direction]
  if {![dict exists $limit line]} {
    error "pin $pin has no capacitance in the $corner view"
  }
  if {$direction eq "input"} {
    dict set additions [dict get $limit line] [format "      max_transition : %.1f;" $slew_limit]
  } elseif {$direction eq "output" && [dict exists $limit max_load]} {
    dict set additions [dict get $limit line] [format "      max_capacitance : %.2f;" [dict get $limit max_load]]
  }
}
set file [open $view_dir/nlc_top_$corner.lib w]
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {$index == [llength $lines] - 1 && [lindex $lines $index] eq ""} break
  puts $file [lindex $lines $index]
  if {[dict exists $additions $index]} {
    puts $file [dict get $additions $index]
  }
}
close $file
puts "Port limits: [dict size $additions] of [dict size $limits] pins"

# The abstract follows the layout, not the corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/nlc_top.lef
}
