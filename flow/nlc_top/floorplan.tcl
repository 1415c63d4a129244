# nlc_top floorplan: netlist, scan flops, outline, macros, rows, regions and taps
source flow/nlc_top/load.tcl
source flow/scripts/scan_swap.tcl
source $::env(OUTLINE)/top.tcl

read_kit_lefs
read_verilog $build/1_synth.v
link_design nlc_top
read_constraints $func_sdc

# scan flops
scan_swap_flops scan_en

# die
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
design_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tiles
# North tiles stand R0 with their pins on the south edge, facing the spine.
# South tiles are mirrored (MX), so their pins face the spine too.
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nlc_tile"} continue
  $inst getName
}]]
if {[llength $tiles] != 8} {
  error "expected eight tiles, found [llength $tiles]"
}
set tile_master [[ord::get_db] findMaster nlc_tile]
set abstract_width [expr {double([$tile_master getWidth]) / $dbu}]
set abstract_height [expr {double([$tile_master getHeight]) / $dbu}]
if {abs($abstract_width - $tile_width) > 1e-3 || abs($abstract_height - $tile_height) > 1e-3} {
  error [format "the tile abstract is %.3f x %.3f um, the outline wants %.3f x %.3f um" \
    $abstract_width $abstract_height $tile_width $tile_height]
}
foreach name $tiles {
  regexp {u_tile([0-9]+)$} $name -> index
  set column [expr {$index % 4}]
  if {$index < 4} {
    place_macro -macro_name $name -orientation R0 -location [list [lindex $tile_x $column] $spine_top]
  } else {
    place_macro -macro_name $name -orientation MX -location [list [lindex $tile_x $column] $edge_margin]
  }
}
if {[block_tile_m5] != 8} {
  error "expected M5 obstructions over eight tiles"
}
if {[block_edge_slivers] != 10} {
  error "expected edge sliver obstructions along eight tiles and two east ends"
}

# ring SRAMs
# Each ring's two macros face each other across a pin channel.
set slots {}
foreach slot $ring_slots {
  lassign $slot ring half x y orient
  dict set slots $ring $half [list $x $y $orient]
}
set ring_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {![regexp {^u_ring([0-9]+)\..*u_(low|high)$} $name -> ring half]} {
    error "$name: no ring slot for this macro"
  }
  lassign [dict get $slots $ring $half] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  incr ring_macros
}
if {$ring_macros != 8} {
  error "expected eight ring SRAMs, found $ring_macros"
}

# kernel store in the north-west corner, pins toward the head
set kernel [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  $inst getName
}]
if {[llength $kernel] != 1} {
  error "expected one kernel store, found [llength $kernel]"
}
lassign $kernel_slot x y orient
place_macro -macro_name $kernel -location [list $x $y] -orientation $orient

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows
# Rows cover only the top's own area: the head less the macro keep-outs, the
# spine and the two pass-through regions. Channels and tiles get none.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set orients {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set orients [expr {[lindex $origin 1] / [$site getHeight]}] [$row getOrient]
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set count 0
foreach segment $rows {
  lassign $segment index x0 x1
  set origin_x [expr {round($x0 * $dbu)}]
  set sites [expr {round(($x1 - $x0) * $dbu) / $site_width}]
  odb::dbRow_create $block ROW_$count $site $origin_x [expr {$index * [$site getHeight]}] \
    [dict get $orients $index] HORIZONTAL $sites $site_width
  incr count
}

# pass-through regions
# Stage A sits at the north end of the middle channel under the peer_in pins
# and stage B at its south end over the peer_out pins. The port buffers join
# them once they exist.
foreach stage {a b} box [list $region_a $region_b] {
  set region [odb::dbRegion_create $block pass_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region pass_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_pass_$stage.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Region pass_$stage holds $members registers."
}

# well taps
# ASAP7 needs a tap within 30 um of every cell, so taps stand 25 um apart in
# each row and every row end gets one as an end cap. The rows already leave
# the macros' keep-outs out.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 \
  -halo_width_y 0

write_db $build/2_1_floorplan.odb
