# nlc_top clock trees and timing repair
source flow/nlc_top/load.tcl
define_scenes
load_stage 3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets named like an instance
# The clone stage names each load inverter's output net after the inverter.
# Yosys refuses a netlist with such a pair and the SPEF reader takes the net
# for the instance, so the net gets a name of its own.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    error "net $name shares its name with an instance and can't be renamed"
  }
}

# SRAM clock pins
# The tree builder would put the SRAMs on the tiles' macro tree and clock
# them well before the registers that they talk to. Their clock pins are
# taken off the net here and joined to the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  set pins [lmap pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {sta::sta_to_db_pin $pin}]
  set registers {}
  foreach sink [[[lindex $pins 0] getNet] getITerms] {
    if {![[[$sink getInst] getMaster] isBlock]} {
      lappend registers [$sink getInst]
    }
  }
  foreach pin $pins {
    $pin disconnect
  }
  dict set srams $inst [list $pins $registers]
}
puts "[dict size $srams] SRAMs taken off the clock net"

# clock trees
# The platform estimates clock wires at about 51 ohm/um, while the trunks
# are routed on M5 and above at 19 ohm/um or less, so the builder is given
# M5 values. The tiles stay on the net as sinks of the macro tree, and the
# builder delays the register tree by the views' insertion delay.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# Leaf buffers and dummy loads that the builder dropped inside a
# pass-through region join it, since the legalizer keeps every other cell
# out of the fenced rows. The tiles' tree buffers stand over the channels and
# the tiles, where there are no rows, so the legalizer may move a cell up to
# 100 um.
proc join_fenced_cells {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}
join_fenced_cells
detailed_placement -max_displacement {100 100}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock buffer driven from net that takes over loads, placed at x y (dbu).
# insert_buffer stops with EST-0104 once parasitics are estimated, so the
# buffer is made in the database.
proc add_clock_buffer {name cell net loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# SRAM clock branches
# Each SRAM gets a buffer of its own beside its clock pins, so that their
# 25 fF each load no leaf of the register tree. The buffer starts on the
# branch above the leaf of its nearest register and moves up the tree until
# it is clocked at least sram_lead less 15 ps before the mean register
# arrival. The SRAMs want 50 ps of hold at their inputs at every corner and
# take 218 ps from clock to read data, so an early clock saves hold buffers
# at the inputs and still leaves the read paths well clear of hold.
proc pin_arrival {pin scene} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get [lindex [dict values $arrivals] 0] $scene] * 1e12}]
}

set sram_lead 50.0
set count 0
set sram_buffers {}
dict for {inst entry} $srams {
  lassign $entry pins registers
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  set nearest ""
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set branch [[[[$leaf getFirstOutput] getInst] getFirstInput] getNet]
  dict set sram_buffers $inst [add_clock_buffer clkbuf_sram_$count BUFx16f_ASAP7_75t_L $branch $pins $x $y]
  incr count
}
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# Moves buffers that share one input net to the branch above that net's
# driver, and returns 1 if they moved. A tree buffer left with no other load
# goes with its net.
proc climb_tree {buffers} {
  set old [[[lindex $buffers 0] findITerm A] getNet]
  set driver [$old getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set branch [[[$driver getInst] getFirstInput] getNet]
  if {$branch eq "NULL" || [$branch getFirstOutput] eq "NULL"} {
    return 0
  }
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $branch
  }
  if {[llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old
  }
  return 1
}

# Moves each set of buffers (a dict of key and buffer list) up the tree
# while the command late, given the key, the buffers and the mean register
# arrival at SS, says that they come too late.
proc climb_while_late {sets late} {
  set moved 1
  while {$moved} {
    set moved 0
    set mean [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] slow] * 1e12}]
    dict for {key buffers} $sets {
      if {[{*}$late $key $buffers $mean]} {
        incr moved [climb_tree $buffers]
      }
    }
    if {$moved} {
      estimate_parasitics -placement
    }
  }
}

proc sram_late {inst buffers mean} {
  global sram_lead
  expr {[pin_arrival [get_pins [[lindex $buffers 0] getName]/Y] slow] - $mean > 15.0 - $sram_lead}
}
climb_while_late $sram_buffers sram_late
dict for {inst buffer} $sram_buffers {
  puts "[$inst getName] clocked from [[[$buffer findITerm A] getNet] getName]"
}

# tile clock pins
# Each tile gets a buffer of its own at its clock pin. Fed straight from a
# long wire of the macro tree, a tile clock pin read up to 196 ps of slew at
# global route, and the view's clock-to-output arcs grow with that slew
# (u_tile7/scan_out[1]: 420.9 ps there against 224.3 ps at placement). The
# buffer takes the net that fed the pin, and moves up the tree while the
# tile's registers (pin arrival plus the view's insertion delay) come more
# than 15 ps after the mean register arrival. The alignment below then
# delays the tiles that come out early.
set tile_pin_buffers {}
set count 0
foreach pin [lsort -dictionary [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == nlc_tile"] \
  -filter "name == core_clk"] {get_full_name $pin}]] {
  set load [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$load getAvgXY] found x y
  dict set tile_pin_buffers $pin [add_clock_buffer clkbuf_tile_pin_$count BUFx12_ASAP7_75t_L [$load getNet] [list $load] $x $y]
  incr count
}
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
set tile_insertion [view_insertion SS]
proc tile_late {pin buffers mean} {
  global tile_insertion
  expr {[pin_arrival [get_pins $pin] slow] + $tile_insertion - $mean > 15.0}
}
climb_while_late $tile_pin_buffers tile_late
dict for {pin buffer} $tile_pin_buffers {
  puts "$pin clocked from [[[$buffer findITerm A] getNet] getName]"
}

# pass-through region clocks
# The builder clocked stage A's registers from a leaf outside its fenced
# region, at the end of a long wire (leaf delay 121.6 ps), 43 ps after the
# mean register arrival at FF. Each of the stage's inputs then needed 45 ps
# more hold delay, and the region no longer legalized. Each region now gets
# four buffers of its own among its registers, west to east, which move up
# the tree together while the registers come more than 15 ps after the mean.
set region_buffers {}
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} continue
  set loads {}
  foreach inst [$group getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lappend loads [list [lindex [$inst getLocation] 0] $clock]
  }
  if {![llength $loads]} continue
  set loads [lsort -integer -index 0 $loads]
  set net [[lindex $loads 0 1] getNet]
  set size [expr {int(ceil([llength $loads] / 4.0))}]
  set buffers {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set part [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach entry $part {
      lassign [[[lindex $entry 1] getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x / double([llength $part])}]
      set y [expr {$y + $inst_y / double([llength $part])}]
    }
    set buffer [add_clock_buffer clkbuf_region_[$group getName]_[llength $buffers] BUFx12_ASAP7_75t_L \
      $net [lmap entry $part {lindex $entry 1}] $x $y]
    $group addInst $buffer
    lappend buffers $buffer
  }
  dict set region_buffers $group $buffers
}
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
proc region_late {group buffers mean} {
  set sink [lindex [get_pins -of_objects [get_nets [[[[lindex $buffers 0] findITerm Y] getNet] getName]] \
    -filter "direction == input"] 0]
  expr {[pin_arrival $sink slow] - $mean > 15.0}
}
climb_while_late $region_buffers region_late
dict for {group buffers} $region_buffers {
  puts "region [$group getName] clocked from [[[[lindex $buffers 0] findITerm A] getNet] getName]"
}

# tile and clock alignment
# A tile's registers are clocked at its pin's arrival plus the view's
# insertion delay, which should meet the mean at the top's own registers.
# The tree builder balances the two trees only as a whole, so a tile that
# comes out early gets buffers in front of its pin. axi_clk has a much
# smaller tree than core_clk, and paths between them are one-cycle paths, so
# buffers at its root bring its mean up to core_clk's. Each BUFx12 there adds
# about 22 ps at SS. With the LMS error unit the core_clk mean is 391 ps
# against axi_clk's 151 ps before the loop, which takes 11 of them, so the
# loop may add 16.
set insertion [dict create slow [view_insertion SS] fast [view_insertion FF]]
set tile_pins [lsort -dictionary [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == nlc_tile"] \
  -filter "name == core_clk"] {get_full_name $pin}]]
proc tree_alignment {} {
  global insertion tile_pins
  set alignment {}
  foreach clock {core_clk axi_clk} {
    dict set alignment $clock [dict map {scene time} [lindex [::clock_arrival::measure $clock] 2] {expr {$time * 1e12}}]
  }
  foreach pin $tile_pins {
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] core_clk]
    foreach scene {slow fast} {
      set arrival [expr {[dict get $arrivals $scene] * 1e12}]
      dict set alignment $pin $scene [list $arrival \
        [expr {$arrival + [dict get $insertion $scene] - [dict get $alignment core_clk $scene]}]]
    }
  }
  return $alignment
}

proc report_tree_alignment {file} {
  global insertion tile_pins
  set alignment [tree_alignment]
  set report [open $file w]
  foreach clock {core_clk axi_clk} {
    puts $report [format "%-8s register mean  slow %6.1f ps  fast %6.1f ps" $clock \
      [dict get $alignment $clock slow] [dict get $alignment $clock fast]]
  }
  puts $report [format "%-8s %-6s %8s %8s %8s %8s %8s" tile corner pin view sum mean offset]
  foreach pin $tile_pins {
    foreach scene {slow fast} {
      lassign [dict get $alignment $pin $scene] arrival offset
      set sum [expr {$arrival + [dict get $insertion $scene]}]
      puts $report [format "%-8s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f" [lindex [split $pin /] 0] $scene \
        $arrival [dict get $insertion $scene] $sum [dict get $alignment core_clk $scene] $offset]
    }
  }
  puts $report [format "%-32s %8s %8s" "SRAM clock pin" slow fast]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter is_clock] {
    puts $report [format "%-32s %8.1f %8.1f" [get_full_name $pin] \
      [expr {[pin_arrival $pin slow] - [dict get $alignment core_clk slow]}] \
      [expr {[pin_arrival $pin fast] - [dict get $alignment core_clk fast]}]]
  }
  close $report
  puts [exec cat $file]
}

set reports $build/reports
file mkdir $reports
report_tree_alignment $reports/4_cts_alignment_tree.txt

set tolerance 15.0
set tile_buffers 0
set axi_buffers 0
set added 1
while {$added} {
  set added 0
  set alignment [tree_alignment]
  foreach pin $tile_pins {
    if {[lindex [dict get $alignment $pin slow] 1] >= -$tolerance} continue
    if {$tile_buffers >= 3 * [llength $tile_pins]} {
      error "tile clock pins still early after $tile_buffers buffers"
    }
    set load [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$load getAvgXY] found x y
    add_clock_buffer clkbuf_tile_$tile_buffers BUFx12_ASAP7_75t_L [$load getNet] [list $load] $x $y
    incr tile_buffers
    incr added
  }
  set lag [expr {[dict get $alignment core_clk slow] - [dict get $alignment axi_clk slow]}]
  if {$lag > $tolerance} {
    if {$axi_buffers >= 16} {
      error [format "axi_clk still %.1f ps ahead of core_clk after 16 buffers" $lag]
    }
    set net [[$block findBTerm axi_clk] getNet]
    set root [lindex [$net getITerms] 0]
    lassign [$root getAvgXY] found x y
    add_clock_buffer clkbuf_axi_delay_$axi_buffers BUFx12_ASAP7_75t_L $net [list $root] $x $y
    incr axi_buffers
    incr added
  }
  if {$added} {
    detailed_placement -max_displacement {100 100}
    estimate_parasitics -placement
  }
}
puts "$tile_buffers tile pin buffers, $axi_buffers axi_clk delay buffers"
set ::clock_tree_built 1

# port register alignment
# Port budgets count from the mean register arrival, so the registers on port
# paths must stay close to it at every corner. The builder balances the
# register tree only as a whole, and the east half, with few registers, came
# out 43 ps early at the output bus (u_output.chan_data) while chain ends in
# the head came 53 ps late. The port registers of each leaf are therefore
# moved as a set. Late sets go on a buffer of their own fed one level up,
# early sets get buffers in front until they are within port_tolerance of
# the mean at SS.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    # scan_en is held at 0 in the functional mode
    if {[$bterm getName] in {core_clk axi_clk scan_en} || [$bterm getNet] eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set register [expr {[$inst findITerm CLK] ne "NULL"}]
        if {$input && [$iterm isInputSignal]} {
          if {$register} {
            if {[[$iterm getMTerm] getName] ni {SI SE CLK}} { dict set found [$inst getName] 1 }
            continue
          }
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
          }
        } elseif {!$input && [$iterm isOutputSignal]} {
          if {$register} {
            dict set found [$inst getName] 1
            continue
          }
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend nets [$pin getNet] }
          }
        }
      }
    }
  }
  return $found
}

# {leaf net {offset clock pins}} of the port registers at SS, offset in ps
proc port_register_sets {registers} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means slow]
  set sets {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $registers [[$iterm getInst] getName]]} continue
    dict lappend sets [[$iterm getNet] getName] [list [expr {([dict get $corners slow] - $mean) * 1e12}] $iterm]
  }
  return [dict map {net entries} $sets {
    set total 0.0
    foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
    list [expr {$total / [llength $entries]}] [lmap entry $entries {lindex $entry 1}]
  }]
}

proc load_centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  return [list $x $y]
}

set port_tolerance 15.0
set port_registers [port_registers]
if {![dict size $port_registers]} {
  error "no registers found on port paths"
}
puts "[dict size $port_registers] port registers"
set port_buffers 0
foreach side {late early} {
  for {set round 0} {$round < 6} {incr round} {
    set moved 0
    dict for {net entry} [port_register_sets $port_registers] {
      lassign $entry offset loads
      set leaf [$block findNet $net]
      if {$side eq "late" && $offset > $port_tolerance} {
        set driver [[$leaf getFirstOutput] getInst]
        set own [expr {[string match clkbuf_port_* [$driver getName]] && [llength [$leaf getITerms]] == [llength $loads] + 1}]
        if {$own} {
          set input [$driver getFirstInput]
          set source [[$input getNet] getFirstOutput]
          if {$source eq "NULL"} continue
          set branch [[[$source getInst] getFirstInput] getNet]
        } else {
          set branch [[$driver getFirstInput] getNet]
        }
        if {$branch eq "NULL" || [$branch getFirstOutput] eq "NULL"} continue
        # The buffer stands beside the branch's driver and drives the long
        # wire to its registers alone, since the late sets sit at the far
        # end of heavily loaded leaf and branch nets.
        lassign [[[$branch getFirstOutput] getInst] getLocation] x y
        if {$own} {
          set old [$input getNet]
          $input disconnect
          $input connect $branch
          $driver setLocation $x $y
        } else {
          set old $leaf
          add_clock_buffer clkbuf_port_$port_buffers BUFx12_ASAP7_75t_L $branch $loads $x $y
          incr port_buffers
        }
        # a tree buffer left without loads goes with its net
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy [[$old getFirstOutput] getInst]
          odb::dbNet_destroy $old
        }
        incr moved
      } elseif {$side eq "early" && $offset < -$port_tolerance} {
        add_clock_buffer clkbuf_port_$port_buffers BUFx12_ASAP7_75t_L $leaf $loads {*}[load_centre $loads]
        incr port_buffers
        incr moved
      }
    }
    if {!$moved} break
    join_fenced_cells
    detailed_placement -max_displacement {100 100}
    estimate_parasitics -placement
  }
}
set worst 0.0
dict for {net entry} [port_register_sets $port_registers] {
  set worst [expr {max($worst, abs([lindex $entry 0]))}]
}
puts [format "%d port register buffers, worst leaf offset %.1f ps at SS" $port_buffers $worst]

# The SDC is read again on the built tree, so that the clocks are propagated
# and the port delays count from the mean register clock arrival.
read_constraints $func_sdc
estimate_parasitics -placement

# electrical repair
# repair_design leaves a net under case analysis alone, so the functional
# case analysis on scan_en is lifted while it runs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup and hold repair
# Every input port is held from the mean register arrival with early
# derating against late derating at its register, which costs about 40 ps
# of hold at each of them. The pass-through stage A takes 113 of these
# inside its fenced region, where chains of the smallest buffer don't fit,
# so the kit's hold buffers (HB*), which the flow otherwise bars with
# every *xp* cell, are free for hold repair.
# The inputs keep 5 ps of the 10 ps margin, as in the tile, because their
# 0 ps budget leaves out the launching register's delay: their minimum delay
# is raised by 5 ps for the repair, and the SDC is read again after it. With
# the whole margin, stage A's inputs took three hold buffers each and its
# region no longer legalized.
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells */HB*]
set_input_delay {*}$core_outside -min 5 [concat $adc_ports $peer_inputs $gain_ports $scan_core_inputs [get_ports core_rst_n]]
set_input_delay {*}$axi_outside -min 5 [concat $axi_inputs [get_ports {scan_in[39] axi_rst_n}]]
repair_timing -hold -hold_margin 10

# Hold in shift mode differs from the functional mode only in the scan
# paths, which scan_en opens. Holding scan_en at 0 hides them, so it is
# left free for a second hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*]
read_constraints $func_sdc

join_region_drivers
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
lassign [placed_area] cell_area row_area cells
write_summary $reports/4_cts_summary.txt [list [format "cells %d, cell area %.1f um2, utilization %.1f%%" \
  $cells $cell_area [expr {100 * $cell_area / $row_area}]]]
report_tree_alignment $reports/4_cts_alignment.txt
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/4_cts_timing.txt
report_clock_latency -scenes slow > $reports/4_cts_clock.txt
report_clock_latency -scenes fast >> $reports/4_cts_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

write_db $build/4_cts.odb
