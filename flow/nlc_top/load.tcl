# Kit views, constraints and settings shared by the nlc_top stages
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set tile_views $::env(TILE_VIEWS)
set func_sdc constraints/nlc_top_func.sdc
set_thread_count $::env(THREADS)

# slow corner: kit cells, SRAMs and the tile's own view
# SLVT cells come from the error filter's synthesis and from repair.
source $platform/liberty_suppressions.tcl
foreach lib {
  AO_LVT_SS_nldm_211120.lib.gz
  INVBUF_LVT_SS_nldm_220122.lib.gz
  OA_LVT_SS_nldm_211120.lib.gz
  SEQ_LVT_SS_nldm_220123.lib
  SIMPLE_LVT_SS_nldm_211120.lib.gz
  AO_SLVT_SS_nldm_211120.lib.gz
  INVBUF_SLVT_SS_nldm_220122.lib.gz
  OA_SLVT_SS_nldm_211120.lib.gz
  SEQ_SLVT_SS_nldm_220123.lib
  SIMPLE_SLVT_SS_nldm_211120.lib.gz
} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $tile_views/nlc_tile_SS.lib

proc read_kit_lefs {} {
  global platform tile_views build
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $tile_views/nlc_tile.lef
  tile_abstract_extent $tile_views/nlc_tile.lef
}

# The tile's abstract obstructs M5 only in a band along its pin edge, and
# the top must close M5 over the rest of each tile (block_tile_m5). The
# band's top and the tile's obstructed extent (its M4 obstruction) come from
# the abstract.
proc tile_abstract_extent {lef} {
  global tile_m5_band tile_m5_obstruction
  set file [open $lef]
  set text [read $file]
  close $file
  set obs [string range $text [string first "\n  OBS\n" $text] end]
  if {![regexp {LAYER M4 ;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+;} $obs all x0 y0 x1 y1]} {
    error "$lef: the tile abstract has no M4 obstruction"
  }
  if {![regexp {LAYER M5 ;\s+RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s+;} $obs all band_low band_high]
      || $band_low != $y0} {
    error "$lef: the tile abstract has no M5 band along its pin edge"
  }
  set tile_m5_band [expr {$band_high - $band_low}]
  set tile_m5_obstruction [list $x0 $y0 $x1 $y1]
}

# Block M5 over each tile above the pin band, where the abstract leaves it
# open. The rectangle is the abstract's own, in the tile's
# placement orientation (R0 or MX).
proc block_tile_m5 {} {
  global tile_m5_band tile_m5_obstruction
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  lassign $tile_m5_obstruction x0 y0 x1 y1
  set y0 [expr {$y0 + $tile_m5_band}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nlc_tile"} continue
    set box [$inst getBBox]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    switch [$inst getOrient] {
      R0 { set low $y0; set high $y1 }
      MX { set low [expr {$height - $y1}]; set high [expr {$height - $y0}] }
      default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
    odb::dbObstruction_create $block $layer \
      [expr {[$box xMin] + round($x0 * $dbu)}] [expr {[$box yMin] + round($low * $dbu)}] \
      [expr {[$box xMin] + round($x1 * $dbu)}] [expr {[$box yMin] + round($high * $dbu)}]
    incr count
  }
  puts "M5 obstructions over $count tiles"
  return $count
}

# The slivers between the outer tiles and the die edge (the core margin and
# the tile's own unobstructed edge strip) are free on M2 to M5 for the whole
# length of a tile row. The global router used them for long scan nets, on
# M2 along the south edge, which gave one unbuffered net 527 ps of wire.
# They carry nothing of their own, so they are closed below M6.
proc block_edge_slivers {} {
  global tile_m5_obstruction
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  lassign $tile_m5_obstruction x0 y0 x1 y1
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nlc_tile"} continue
    set box [$inst getBBox]
    set free_y [expr {[$box getDY] - round($y1 * $dbu)}]
    set free_x [expr {[$box getDX] - round($x1 * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
      lappend boxes [list [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] + $free_y}]]
    } else {
      lappend boxes [list [$box xMin] [expr {[$box yMax] - $free_y}] [$box xMax] [$die yMax]]
    }
    if {[$box xMax] + $free_x + round(1.2 * $dbu) >= [$die xMax]} {
      lappend boxes [list [expr {[$box xMax] - $free_x}] [$box yMin] [$die xMax] [$box yMax]]
    }
  }
  foreach layer {M2 M3 M4 M5} {
    foreach rect $boxes {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect
    }
  }
  puts "Edge sliver obstructions: [llength $boxes] on M2 to M5"
  return [llength $boxes]
}

# A warning while the SDC is read (an object that matches nothing) stops the stage.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# wire parasitics, routing layers and the cells that the flow may not choose
proc design_settings {} {
  global platform
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  # These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]
}

# mean of the shortest and the longest clock tree path of a tile view, in ps
proc view_insertion {corner} {
  global tile_views
  set view [open $tile_views/nlc_tile_$corner.lib]
  set text [read $view]
  close $view
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> delay]} {
      error "nlc_tile_$corner.lib gives no ${kind}_clock_tree_path"
    }
    lappend paths $delay
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

proc load_stage {odb} {
  global build func_sdc
  read_db $build/$odb
  read_constraints $func_sdc
  design_settings
}

# The buffers and inverters between the ports and a pass-through stage join
# that stage's region, since the legalizer keeps every other cell out of it.
proc join_port_paths {group_name patterns} {
  set block [ord::get_db_block]
  set group [$block findGroup $group_name]
  set joined 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set matched 1 }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
        if {[$inst getGroup] ne "NULL"} continue
        # inputs go forward from the port, outputs backward to it
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          lappend nets [[$inst getFirstOutput] getNet]
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          lappend nets [[$inst getFirstInput] getNet]
        } else {
          continue
        }
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "Region $group_name takes $joined port buffers and inverters."
}

# A buffer or inverter that stands at a region and whose loads all belong to
# it joins the region, so that the scan enable's tree and the repair at the
# registers can reach them. Repeaters further out, on the bus between the two
# stages, stay outside.
proc join_region_drivers {{reach 5.0}} {
  set block [ord::get_db_block]
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set joined 1
  set total 0
  while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getBTerms]]} continue
      set groups {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set group [[$iterm getInst] getGroup]
        dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] 1
      }
      if {[dict size $groups] != 1 || [dict exists $groups ""]} continue
      set group [$block findGroup [dict keys $groups]]
      set box [lindex [[$group getRegion] getBoundaries] 0]
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin
          || $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} continue
      $group addInst $inst
      incr joined
    }
    incr total $joined
  }
  puts "Regions take $total buffers and inverters that drive only their members."
}

# {cell area, row area, cells} in um2, macros left out
proc placed_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  return [list $cell_area $row_area $cells]
}

# Fast corner beside the slow one: the kit's FF cells and the tile's FF view.
# The SRAMs have one view, which both scenes share.
proc define_scenes {} {
  global platform tile_views
  set slow_libs [lmap lib [get_libs *] {$lib name}]
  foreach lib {
    AO_LVT_FF_nldm_211120.lib.gz
    INVBUF_LVT_FF_nldm_220122.lib.gz
    OA_LVT_FF_nldm_211120.lib.gz
    SEQ_LVT_FF_nldm_220123.lib
    SIMPLE_LVT_FF_nldm_211120.lib.gz
    AO_SLVT_FF_nldm_211120.lib.gz
    INVBUF_SLVT_FF_nldm_220122.lib.gz
    OA_SLVT_FF_nldm_211120.lib.gz
    SEQ_SLVT_FF_nldm_220123.lib
    SIMPLE_SLVT_FF_nldm_211120.lib.gz
  } {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
  read_liberty $tile_views/nlc_tile_FF.lib
  set fast_libs [concat [lmap lib [get_libs {*_FF_* nlc_tile_FF}] {$lib name}] fakeregfile_128x64 fakeram7_64x256]
  define_scene slow -mode default -liberty $slow_libs
  define_scene fast -mode default -liberty $fast_libs
}

# Stage summary: the lines given, then worst slack and TNS of functional
# setup and hold and of shift hold at both corners, and the clock pins
proc write_summary {file lines} {
  set summary [open $file w]
  foreach line $lines {
    puts $summary $line
  }
  foreach check {{func max} {func min} {shift min}} {
    lassign $check mode side
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
    }
    foreach scene {slow fast} {
      set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      puts $summary [format "%-5s %-5s %-4s worst %8.1f ps  tns %9.1f ps" $mode \
        [expr {$side eq "max" ? "setup" : "hold"}] $scene [expr {$slack * 1e12}] [expr {$tns * 1e12}]]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set worst_slew 0.0
  set clock_pins [get_pins -of_objects [all_registers] -filter is_clock]
  foreach pin $clock_pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock pins %d, worst slew %.1f ps" [llength $clock_pins] $worst_slew]
  close $summary
  puts [exec cat $file]
}
