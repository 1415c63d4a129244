# nlc_top timing repair and detailed placement
source flow/nlc_top/load.tcl
load_stage 3_3_scan.odb
estimate_parasitics -placement

# scan paths of the tiles
# The tiles' chain ends run between the tile pins on the spine and the scan
# ports at the west end of the south edge. The shortest tree of such a net
# runs under the tiles, and timing-driven placement leaves the port's buffer
# and its repair buffers there, off any row. Legalization then pulled them
# back into the spine up to 80 um off their line, and scan_out[29] lost
# 58 ps. So the port's buffer goes back to its port, the other buffers come
# off, and a buffer at the spine's west end with repeaters along the spine
# makes the net run where the rows are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low {}
set spine_high {}
set spine_west {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nlc_tile"} continue
  lappend tiles $inst
  set box [$inst getBBox]
  lappend spine_low [$box yMax]
  lappend spine_high [$box yMin]
  lappend spine_west [$box xMin]
}
set spine_end [list [expr {[tcl::mathfunc::min {*}$spine_west] / double($dbu) - 3.0}] \
  [expr {([tcl::mathfunc::min {*}$spine_low] + [tcl::mathfunc::max {*}$spine_high]) / 2.0 / $dbu}]]

proc single_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match BUF* [$master getName]]}]
}

proc port_side {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc to_port {buffer net} {
  global dbu
  set box [[lindex [$net getBTerms] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + $dbu}]
}

proc first_term {inst direction} {
  foreach term [$inst getITerms] {
    if {($direction eq "in" && [$term isInputSignal]) || ($direction eq "out" && [$term isOutputSignal])} {
      return $term
    }
  }
  error "[$inst getName] has no signal $direction pin"
}

set spine_loads {}
set spine_names {}
set spine_pins {}
set stray {}
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {!([string match scan_in* $pin] || [string match scan_out* $pin]) || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set load [get_pins [$tile getName]/$pin]
      while 1 {
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![single_buffer $driver]} {
          error "[$tile getName]/$pin is not driven through buffers from its port"
        }
        set input [first_term $driver in]
        if {[port_side [$input getNet]]} {
          to_port $driver [$input getNet]
          break
        }
        lappend stray [$driver getName]
        set net [$input getNet]
      }
    } else {
      while 1 {
        set sink ""
        foreach term [$net getITerms] {
          if {[$term isInputSignal]} { set sink [$term getInst] }
        }
        if {$sink eq "" || ![single_buffer $sink]} {
          error "[$tile getName]/$pin does not reach its port through buffers"
        }
        set output [first_term $sink out]
        if {[port_side [$output getNet]]} {
          to_port $sink [$output getNet]
          break
        }
        lappend stray [$sink getName]
        set net [$output getNet]
      }
      set load [get_pins [$sink getName]/[[[first_term $sink in] getMTerm] getName]]
    }
    lappend spine_loads $load
    lappend spine_pins $iterm
    lappend spine_names spine_[$tile getName]_[string map {[ _ ] {}} $pin]
  }
}
if {[llength $stray]} {
  remove_buffers {*}$stray
}

# Along the spine the net gets a repeater every 80 um at most, since the
# tile pins set no transition limit that would make repair buffer it. In
# functional mode these paths are false for setup, so a BUFx4f serves. The
# nets of one tile column used to put their repeaters at the same x, and 48
# BUFx12f cells stood in one 10 um bin of the spine at x = 110 um, where the
# router then left most of its violations. So the repeaters stand at most
# 60 um apart, and each net's are shifted towards its source by a phase of
# its own, up to 17.5 um, which keeps every stretch under 80 um.
set spine_x [lindex $spine_end 0]
set spine_y [lindex $spine_end 1]
set repeaters 0
set index 0
foreach load $spine_loads name $spine_names iterm $spine_pins {
  set buffer [insert_buffer -load_pins [list $load] -buffer_cell BUFx4f_ASAP7_75t_L -location $spine_end \
    -buffer_name $name -net_name $name]
  set tile_x [expr {[[$iterm getBBox] xMin] / double($dbu)}]
  if {[$iterm isInputSignal]} {
    set from $spine_x
    set to $tile_x
  } else {
    set from $tile_x
    set to $spine_x
    set load [get_pins -of_objects $buffer -filter "direction == input"]
  }
  set count [expr {int(ceil(abs($to - $from) / 60.0)) - 1}]
  set phase [expr {($index % 8) * 2.5 * ($to > $from ? 1 : -1)}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {$from + $k * ($to - $from) / ($count + 1.0) - $phase}]
    set buffer [insert_buffer -load_pins [list $load] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $x $spine_y] -buffer_name ${name}_$k -net_name ${name}_$k]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    incr repeaters
  }
  incr index
}
puts "Scan nets of the tiles: [llength $stray] buffers taken off, [llength $spine_names] buffered at the spine's west end, $repeaters repeaters"

# The later setup repairs judge these nets on estimated parasitics, under
# which a longer unbuffered wire can look faster, and the last run's repairs
# at the tree and global route took 14 of the repeaters off, leaving 150 to
# 303 um of wire ahead of 9 tile pins. The spine's buffers are therefore
# kept as placed: they can move in legalization but are never removed or
# resized. global_connect skips a cell once it is marked, so their supply
# pins are connected first.
global_connect
set spine_buffers [get_cells spine_*]
set_dont_touch $spine_buffers
puts "Spine buffers kept from repair: [llength $spine_buffers]"
estimate_parasitics -placement

# electrical repair
# repair_design leaves a net under case analysis alone, so the functional
# case analysis on scan_en is lifted while the enable gets its buffer tree.
# Nets of up to 75 loads spread over 60 to 130 um of the spine (the input
# shift enable, scan enable leaves) reached 350 to 423 ps of slew at their far
# loads once routed, 1.7 to 1.8 times the estimate, so a fanout limit of 48
# splits them into trees by placement before the slew repair.
set_max_fanout 48 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair and legalization
# The first repair keeps 20 ps in hand for what legalization takes back, and
# a second one after it mends the rest with the cells in their rows, followed
# by the slew repair of the nets that legalization stretched. Cells left next
# to pins over a macro, such as the core reset's pin register under the
# centre of the north edge, and repair buffers on wires that cross a tile are
# up to a tile height from the nearest row.
join_port_paths pass_a peer_in_*
join_port_paths pass_b peer_out_*
join_region_drivers
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_last_gasp
detailed_placement -max_displacement {100 100}
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# scan enable in the pass-through regions
# The enable's tree stays out of the fenced rows, so each region gets a buffer
# of its own at its centre that drives its registers' SE pins.
foreach group [$block getGroups] {
  set pins {}
  foreach pin [get_pins -hierarchical */SE] {
    set owner [[[sta::sta_to_db_pin $pin] getInst] getGroup]
    if {$owner ne "NULL" && [$owner getName] eq [$group getName]} {
      lappend pins $pin
    }
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -load_pins $pins -load_pins_on_diff_nets -buffer_cell BUFx6f_ASAP7_75t_L \
    -buffer_name [$group getName]_scan_en -location $centre
  foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $group addInst [$iterm getInst]
    }
  }
}

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
join_region_drivers
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports at the slow corner, ideal clocks
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
lassign [placed_area] cell_area row_area cells
set summary [open $reports/3_place.txt w]
puts $summary [format "cells %d, cell area %.1f um2, rows %.1f um2, utilization %.1f%%" \
  $cells $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps" [sta::worst_slack -min]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $summary [format "%-32s %-20s %-2s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $summary
puts [exec cat $reports/3_place.txt]
report_checks -path_delay max -group_path_count 10 -format end > $reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

write_db $build/3_place.odb
write_def $build/3_place.def
