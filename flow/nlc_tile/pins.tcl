# nlc_tile pins, all on the south edge on M5
source flow/nlc_tile/load.tcl
load_stage 2_2_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# ports of a bus, lowest bit first
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# free M5 tracks
# A pin track must clear every M5 strap by the layer spacing, so that a wire
# from the pin can run north on its own track.
set pin_width 0.024
set pin_length 0.2
set spacing 0.024
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
}
set m5 [[[ord::get_db] getTech] findLayer M5]
set tracks {}
foreach grid_x [[$block findTrackGrid $m5] getGridX] {
  set x [expr {double($grid_x) / $dbu}]
  if {$x < $spacing || $x > $die_width - $spacing} continue
  set free 1
  foreach strap $straps {
    lassign $strap left right
    if {$x + $pin_width / 2 + $spacing > $left && $x - $pin_width / 2 - $spacing < $right} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# pin order, west to east
# The clock and reset sit at the middle of the edge. The feed bus takes the
# west half and the narrower buses share the east half.
set west_ports [concat [bus_ports feed_data] [bus_ports feed_valid]]
set centre_ports {core_clk core_rst_n}
set east_ports {}
foreach bus {
  coef_data coef_enable cfg_select cfg_order lms_epoch lms_sample lms_error lms_adapt lms_term lms_snapshot
  out_data out_valid scan_en scan_in scan_out
} {
  lappend east_ports {*}[bus_ports $bus]
}
set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set planned [concat $west_ports $centre_ports $east_ports]
if {[lsort $planned] ne [lsort $signal_ports]} {
  error "the pin plan has [llength $planned] ports, the netlist [llength $signal_ports]"
}

set middle 0
while {[lindex $tracks $middle] < $die_width / 2} {
  incr middle
}
set west_tracks [lrange $tracks 0 [expr {$middle - 2}]]
set east_tracks [lrange $tracks [expr {$middle + 4}] end]

# spread a side's pins evenly over its tracks
proc place_side {ports tracks} {
  global pin_width pin_length
  set step [expr {double([llength $tracks]) / [llength $ports]}]
  if {$step < 2} {
    error "[llength $ports] pins do not fit on [llength $tracks] tracks at two tracks apart"
  }
  set index 0
  foreach port $ports {
    set x [lindex $tracks [expr {int(floor(($index + 0.5) * $step))}]]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length]
    incr index
  }
}

place_side $west_ports $west_tracks
place_pin -pin_name core_clk -layer M5 -location [list [lindex $tracks $middle] [expr {$pin_length / 2}]] \
  -pin_size [list $pin_width $pin_length]
place_pin -pin_name core_rst_n -layer M5 -location [list [lindex $tracks [expr {$middle + 2}]] [expr {$pin_length / 2}]] \
  -pin_size [list $pin_width $pin_length]
place_side $east_ports $east_tracks

write_db $build/2_3_pins.odb
