# nlc_top pins by interface and edge
source flow/nlc_top/load.tcl
source $::env(OUTLINE)/top.tcl
load_stage 2_2_pdn.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# port names matching the patterns, in the order of the patterns, bits ascending
proc ports {args} {
  global block
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  set found {}
  foreach pattern $args {
    lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $found
}

# Places the ports evenly along [from, to] um of an edge, taking the layers in
# turn. A track is skipped where a supply strap of the same layer reaches the
# edge, so no pin touches the grid.
proc place_edge {edge from to layers names} {
  global block tech dbu die_width die_height
  set horizontal [expr {$edge in {west east}}]
  set die_edge [expr {round(($edge eq "north" ? $die_height : $die_width) * $dbu)}]
  set per_layer {}
  foreach name $names index [lsearch -all $names *] {
    dict lappend per_layer [lindex $layers [expr {$index % [llength $layers]}]] $name
  }

  dict for {layer_name layer_ports} $per_layer {
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set length [expr {max(2 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width / 4.0)) * 4)}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]

    # supply straps of this layer within a micron of the edge
    set blocked {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          set near [switch $edge {
            north { expr {[$box yMax] >= $die_edge - $dbu} }
            south { expr {[$box yMin] <= $dbu} }
            east  { expr {[$box xMax] >= $die_edge - $dbu} }
            west  { expr {[$box xMin] <= $dbu} }
          }]
          # A strap is wider than a wire, so the spacing that it needs comes
          # from the layer's table for its width (72 nm on M6, not 32 nm).
          if {$near} {
            set strap_width [expr {min([$box getDX], [$box getDY])}]
            set strap_length [expr {max([$box getDX], [$box getDY])}]
            set clearance [expr {$width / 2 + [$layer getSpacing $strap_width $strap_length]}]
            lappend blocked [expr {$horizontal ? [list [$box yMin] [$box yMax] $clearance] \
              : [list [$box xMin] [$box xMax] $clearance]}]
          }
        }
      }
    }

    set free {}
    foreach track $tracks {
      if {$track < $from * $dbu || $track > $to * $dbu} continue
      set clear 1
      foreach span $blocked {
        lassign $span low high clearance
        if {$track > $low - $clearance && $track < $high + $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} { lappend free $track }
    }
    set count [llength $layer_ports]
    if {$count > [llength $free]} {
      error "$edge edge: $count pins on $layer_name, but only [llength $free] free tracks in $from to $to um"
    }

    foreach name $layer_ports position [lsearch -all $layer_ports *] {
      set track [lindex $free [expr {int(($position + 0.5) * [llength $free] / $count)}]]
      set along [expr {double($track) / $dbu}]
      set location [switch $edge {
        north { list $along $die_height }
        south { list $along 0 }
        east  { list $die_width $along }
        west  { list 0 $along }
      }]
      set size [expr {$horizontal ? [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]] \
                                  : [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]}]
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
    }
  }
}

set kernel_width [expr {double([[[ord::get_db] findMaster fakeram7_64x256] getWidth]) / $dbu}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set centre [expr {$die_width / 2}]

# north: AXI4-Lite over the kernel store, its clock and reset and the gain
# state beside it, the core clock and reset at the centre, and the other
# corrector's bus over stage A
set axi [ports s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*]
place_edge north 0.5 [expr {$kernel_width - 0.5}] {M5 M7} $axi
place_edge north [expr {$kernel_width + 0.2}] [expr {$head_width - 0.2}] {M5 M7} \
  [ports axi_clk axi_rst_n gain_state*]
# Over a tile only M7 is free.
place_edge north [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M7} [ports core_clk core_rst_n]
place_edge north [expr {[lindex $region_a 0] + 0.3}] [expr {[lindex $region_a 2] - 0.3}] {M5 M7} \
  [ports peer_in_valid peer_in_data*]

# south: scan at the west end, the bus out under stage B
place_edge south 0.5 [expr {$head_width - 0.5}] {M5 M7} [ports scan_en scan_in* scan_out*]
place_edge south [expr {[lindex $region_b 0] + 0.3}] [expr {[lindex $region_b 2] - 0.3}] {M5 M7} \
  [ports peer_out_valid peer_out_data*]

# west: ADC samples, centred on the spine where the window feeds the tiles
place_edge west [expr {$spine_middle - 12.0}] [expr {$spine_middle + 12.0}] {M4 M6} \
  [ports adc_valid adc_data*]

# east: corrected samples within the spine, the only top area on that edge
place_edge east [expr {$spine_bottom + 0.3}] [expr {$spine_top - 0.3}] {M4 M6} \
  [ports chan_valid chan_data*]

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no pin, the first: [lindex $unplaced 0]"
}

write_db $build/2_3_pins.odb
