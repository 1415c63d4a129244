# Boylebrook-NLC outline from the synthesized netlists
# usage: tclsh flow/nlc_top/outline.tcl TILE_NETLIST TOP_NETLIST OUT_DIR

lassign $argv tile_netlist top_netlist out_dir
set platform $::env(FLOW_HOME)/platforms/asap7

# grids of the kit
set site_width 0.054
set row_height 0.270
# Tiles and the head edge stand on a multiple of both the site and the M5
# track pitch (0.048), so the tile pins meet the top's tracks.
set macro_grid_x 0.432
# SRAM pins are on M4, so their y origin is a multiple of the M4 pitch.
set macro_grid_y 0.048

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# cell sizes from the kit's LEF
set sizes {}
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
               $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef] {
  set file [open $lef]
  set macro ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
      set macro ""
    }
  }
  close $file
}

proc cell_area {cell} {
  global sizes
  lassign [dict get $sizes $cell] width height
  return [expr {$width * $height}]
}

# Cell area of a netlist as it will be placed: every flip-flop is counted as
# the scan flop that replaces it, and macros and the tiles are left out.
proc netlist_area {netlist} {
  global sizes
  set area 0.0
  set cells 0
  set flops 0
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\S+\s+\($} $line -> cell]} continue
    if {![dict exists $sizes $cell] || [string match fake* $cell]} continue
    if {[regsub {^DFF([HL])QN} $cell {SDF\1} scan_cell]} {
      set cell $scan_cell
      incr flops
    }
    set area [expr {$area + [cell_area $cell]}]
    incr cells
  }
  close $file
  return [list $cells $flops $area]
}

# terms per tile from the shared package
set package [open rtl/nlc_pkg.sv]
regexp {NUM_TERMS\s*=\s*(\d+)} [read $package] -> num_terms
close $package

set clone_flop_area [cell_area SDFHx1_ASAP7_75t_L]

# The outline was sized at RTL freeze from that synthesis: 5,554 um2 of tile
# at 60% with 500 clone flops, and 5,540 um2 of top placeable area at 52%
# with the clones of the broadcast registers. It stays fixed, so later
# netlists are only measured against it.
set frozen_tile_area 5554.0
set frozen_top_placeable 5540.0

# tile netlist and its 500 clone flops
lassign [netlist_area $tile_netlist] tile_cells tile_flops tile_cell_area
set tile_clones 500
set tile_area $frozen_tile_area

# The top's broadcast registers (coefficients, term enables, valid and the
# four LMS controls) get one copy for each of the four tile columns.
lassign [netlist_area $top_netlist] top_cells top_flops top_cell_area
set broadcast_bits [expr {$num_terms * 17 + 7}]
set top_clones [expr {3 * $broadcast_bits}]
set top_placed_area [expr {$top_cell_area + $top_clones * $clone_flop_area}]
set top_placeable $frozen_top_placeable

# The core stops one row short of the north and south edges, so the rails and
# their vias stay inside the die.
set edge_margin $row_height

# head macros
lassign [dict get $sizes fakeregfile_128x64] ring_width ring_height
lassign [dict get $sizes fakeram7_64x256] kernel_width kernel_height
# keep-out around every macro, tiles included, no rows inside it
set halo 1.08
# Facing SRAM columns leave a channel for their M4 pins. It holds the pin
# escape to M5 and two cell columns between the halos. The kernel store's
# pins face a channel of the same width toward tile 0.
set pin_channel 4.32
set level_pitch [snap_up $ring_height $macro_grid_y]

# The ring SRAMs stand in facing pairs of columns on the south edge, pins
# toward the channel of each pair (MY on the west side, R0 on the east), and
# ring r uses the two macros that face each other on one level. One pair of
# four levels is narrowest, and fits when the die is tall enough to hold it
# under the kernel store. Otherwise two pairs of two levels stand side by side.
proc head_plan {levels} {
  global ring_width ring_height kernel_width halo pin_channel level_pitch
  global site_width macro_grid_x macro_grid_y edge_margin
  set pairs [expr {4 / $levels}]
  set pair_width [expr {2 * $ring_width + $pin_channel}]
  set head_width [snap_up [expr {max($kernel_width + $pin_channel, \
    $pairs * $pair_width + ($pairs - 1) * $halo + $halo)}] $macro_grid_x]

  # pairs flush with the head's east edge, leaving the west band free
  set slots {}
  set base [snap_up $edge_margin $macro_grid_y]
  set east [expr {$head_width - $halo}]
  for {set pair [expr {$pairs - 1}]} {$pair >= 0} {incr pair -1} {
    set high_x [snap_down [expr {$east - $ring_width}] $site_width]
    set low_x [snap_down [expr {$high_x - $pin_channel - $ring_width}] $site_width]
    for {set level 0} {$level < $levels} {incr level} {
      set ring [expr {$pair * $levels + $level}]
      set y [expr {$base + $level * $level_pitch}]
      dict set slots $ring low [list $low_x $y MY]
      dict set slots $ring high [list $high_x $y R0]
    }
    set east [expr {$low_x - $halo}]
  }
  set rings_top [expr {$base + ($levels - 1) * $level_pitch + $ring_height}]
  return [dict create levels $levels head_width $head_width ring_slots $slots rings_top $rings_top]
}

# channels between tiles, the middle one holding the pass-through regions
set plain_channel 2.16
set middle_channel 12.0
# Each region holds a stage's 113 registers with their port buffers, at
# about 60% once the tiles' keep-outs have narrowed it.
set region_height [expr {36 * $row_height}]

# Free row segments of [x0, x1] for the rows wholly inside [y0, y1], less the
# keep-outs {x0 y0 x1 y1}. Each segment is {row x0 x1}.
proc row_segments {x0 x1 y0 y1 keepouts} {
  global row_height site_width
  set segments {}
  set first [expr {int(ceil($y0 / $row_height - 1e-9))}]
  set last [expr {int(floor($y1 / $row_height + 1e-9))}]
  for {set row $first} {$row < $last} {incr row} {
    set bottom [expr {$row * $row_height}]
    set top [expr {$bottom + $row_height}]
    set free [list [list $x0 $x1]]
    foreach box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$by0 >= $top - 1e-9 || $by1 <= $bottom + 1e-9} continue
      set next {}
      foreach span $free {
        lassign $span a b
        if {$bx0 > $a} { lappend next [list $a [expr {min($b, $bx0)}]] }
        if {$bx1 < $b} { lappend next [list [expr {max($a, $bx1)}] $b] }
      }
      set free $next
    }
    foreach span $free {
      lassign $span a b
      set a [snap_up $a $site_width]
      set b [snap_down $b $site_width]
      # short pieces would hold little more than their end caps
      if {$b - $a >= 1.08 - 1e-9} {
        lappend segments [list $row $a $b]
      }
    }
  }
  return $segments
}

proc segments_area {segments} {
  global row_height
  set area 0.0
  foreach segment $segments {
    lassign $segment row a b
    set area [expr {$area + ($b - $a) * $row_height}]
  }
  return $area
}

# Everything follows from the die height: the die is 2:1, four tiles and the
# channels fill the width east of the head, the tile height follows from its
# area, and the spine takes the rest of the height.
proc layout {head height} {
  global plain_channel middle_channel region_height tile_area edge_margin
  global macro_grid_x macro_grid_y row_height site_width halo kernel_width kernel_height
  global ring_width ring_height
  set head_width [dict get $head head_width]
  set ring_slots [dict get $head ring_slots]
  set width [expr {2 * $height}]
  # The tile width moves by sites and the channels take up the snapping of
  # the tile origins, which leaves at most one grid step at the east edge.
  set tile_width [snap_down [expr {($width - $head_width - $middle_channel - 2 * $plain_channel \
    - 3 * $macro_grid_x) / 4}] $site_width]
  set tile_height [snap_up [expr {$tile_area / $tile_width}] $row_height]
  set spine [expr {$height - 2 * $tile_height - 2 * $edge_margin}]
  set spine_bottom [expr {$edge_margin + $tile_height}]
  set spine_top [expr {$spine_bottom + $spine}]

  set tile_x [list $head_width]
  lappend tile_x [snap_up [expr {[lindex $tile_x 0] + $tile_width + $plain_channel}] $macro_grid_x]
  lappend tile_x [snap_down [expr {[lindex $tile_x 1] + $tile_width + $middle_channel}] $macro_grid_x]
  lappend tile_x [snap_up [expr {[lindex $tile_x 2] + $tile_width + $plain_channel}] $macro_grid_x]

  set core_top [expr {$height - $edge_margin}]
  set kernel_y [snap_down [expr {$core_top - $kernel_height}] $macro_grid_y]
  set keepouts [list [list [expr {-$halo}] [expr {$kernel_y - $halo}] \
    [expr {$kernel_width + $halo}] [expr {$height + $halo}]]]
  dict for {ring halves} $ring_slots {
    dict for {half slot} $halves {
      lassign $slot x y
      lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] \
        [expr {$x + $ring_width + $halo}] [expr {$y + $ring_height + $halo}]]
    }
  }

  foreach x $tile_x {
    foreach y [list $edge_margin $spine_top] {
      lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] \
        [expr {$x + $tile_width + $halo}] [expr {$y + $tile_height + $halo}]]
    }
  }

  set head_rows [row_segments 0.0 $head_width $edge_margin $core_top $keepouts]
  set spine_rows [row_segments $head_width $width $spine_bottom $spine_top $keepouts]
  set region_x0 [expr {[lindex $tile_x 1] + $tile_width}]
  set region_x1 [lindex $tile_x 2]
  set region_a [list $region_x0 [expr {$core_top - $region_height}] $region_x1 $core_top]
  set region_b [list $region_x0 $edge_margin $region_x1 [expr {$edge_margin + $region_height}]]
  set region_rows {}
  foreach box [list $region_a $region_b] {
    lassign $box x0 y0 x1 y1
    lappend region_rows {*}[row_segments $x0 $x1 $y0 $y1 $keepouts]
  }

  set stacked [expr {[dict get $head rings_top] + 2 * $halo <= $kernel_y}]
  return [dict create width $width height $height tile_width $tile_width stacked $stacked \
    tile_height $tile_height spine $spine spine_bottom $spine_bottom spine_top $spine_top \
    tile_x $tile_x kernel_y $kernel_y region_a $region_a region_b $region_b \
    head_rows $head_rows spine_rows $spine_rows region_rows $region_rows \
    placeable [expr {[segments_area $head_rows] + [segments_area $spine_rows] + [segments_area $region_rows]}]]
}

# smallest die height whose placeable area reaches the 52% target, by bisection
proc fits {head rows} {
  global row_height top_placeable
  set plan [layout $head [expr {$rows * $row_height}]]
  return [expr {[dict get $plan spine] >= 0 && [dict get $plan placeable] >= $top_placeable}]
}
proc solve {head} {
  global row_height
  set low 1
  set high 4000
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[fits $head $middle]} {
      set high $middle
    } else {
      set low $middle
    }
  }
  return [layout $head [expr {$high * $row_height}]]
}

# the narrowest head whose rings fit under the kernel store
foreach levels {4 2} {
  set head [head_plan $levels]
  set plan [solve $head]
  if {[dict get $plan stacked]} break
}
if {![dict get $plan stacked]} {
  error "the ring columns do not fit under the kernel store"
}
set head_width [dict get $head head_width]
set ring_slots [dict get $head ring_slots]
set column_x {}
dict for {ring halves} $ring_slots {
  dict for {half slot} $halves {
    lappend column_x [lindex $slot 0]
  }
}
set column_x [lsort -real -unique $column_x]
dict with plan {}
set head_placeable [segments_area $head_rows]
set spine_placeable [segments_area $spine_rows]
set region_placeable [segments_area $region_rows]
set east_margin [expr {$width - [lindex $tile_x 3] - $tile_width}]

# derivation
set report [list]
lappend report "Boylebrook-NLC outline"
lappend report [format "tile netlist      %6d cells, %5d flops, %8.1f um2 as scan flops" $tile_cells $tile_flops $tile_cell_area]
lappend report [format "tile clones       %6d flops, %8.1f um2" $tile_clones [expr {$tile_clones * $clone_flop_area}]]
lappend report [format "tile outline      %8.1f um2 at 60%% at RTL freeze, %.3f x %.3f um (%.1f um2, now %.1f%%)" \
  $tile_area $tile_width $tile_height [expr {$tile_width * $tile_height}] \
  [expr {100 * ($tile_cell_area + $tile_clones * $clone_flop_area) / ($tile_width * $tile_height)}]]
lappend report [format "top netlist       %6d cells, %5d flops, %8.1f um2 as scan flops" $top_cells $top_flops $top_cell_area]
lappend report [format "top clones        %6d flops (%d broadcast bits, 3 more copies each), %.1f um2" \
  $top_clones $broadcast_bits [expr {$top_clones * $clone_flop_area}]]
lappend report [format "top placeable     %8.1f um2 at 52%% at RTL freeze, %.1f um2 given (now %.1f%%)" \
  $top_placeable $placeable [expr {100 * $top_placed_area / $placeable}]]
lappend report [format "  head            %8.1f um2 (%.3f x %.3f um less the macro keep-outs)" $head_placeable $head_width $height]
lappend report [format "  spine           %8.1f um2 (%.3f x %.3f um)" $spine_placeable [expr {$width - $head_width}] $spine]
lappend report [format "  regions         %8.1f um2 (2 x %.3f x %.3f um)" $region_placeable \
  [expr {[lindex $region_a 2] - [lindex $region_a 0]}] $region_height]
lappend report [format "die               %.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
set channels [lmap index {1 2 3} {expr {[lindex $tile_x $index] - [lindex $tile_x [expr {$index - 1}]] - $tile_width}}]
lappend report [format "channels          %s um, %.3f um east margin" \
  [join [lmap channel $channels {format %.3f $channel}] ", "] $east_margin]
lappend report [format "ring columns      %d levels, x = %s, pin channel %.3f um" \
  [dict get $head levels] [join [lmap x $column_x {format %.3f $x}] ", "] $pin_channel]
lappend report [format "kernel store      at (0, %.3f)" $kernel_y]
set report [join $report \n]
puts $report

# outputs
file mkdir $out_dir
set file [open $out_dir/outline.txt w]
puts $file $report
close $file

set file [open $out_dir/tile.tcl w]
puts $file "# nlc_tile die from the top's outline"
puts $file [format "set TILE_WIDTH %.3f" $tile_width]
puts $file [format "set TILE_HEIGHT %.3f" $tile_height]
close $file

set file [open $out_dir/top.tcl w]
puts $file "# nlc_top floorplan from the outline"
puts $file [format "set die_width %.3f" $width]
puts $file [format "set die_height %.3f" $height]
puts $file [format "set head_width %.3f" $head_width]
puts $file [format "set tile_width %.3f" $tile_width]
puts $file [format "set tile_height %.3f" $tile_height]
puts $file [format "set edge_margin %.3f" $edge_margin]
puts $file [format "set spine_bottom %.3f" $spine_bottom]
puts $file [format "set spine_top %.3f" $spine_top]
puts $file "set tile_x {[lmap x $tile_x {format %.3f $x}]}"
puts $file "set region_a {[lmap x $region_a {format %.3f $x}]}"
puts $file "set region_b {[lmap x $region_b {format %.3f $x}]}"
puts $file [format "set kernel_slot {0.000 %.3f MY}" $kernel_y]
puts $file "set ring_slots {"
dict for {ring halves} $ring_slots {
  dict for {half slot} $halves {
    lassign $slot x y orient
    puts $file [format "  {%d %s %.3f %.3f %s}" $ring $half $x $y $orient]
  }
}
puts $file "}"
puts $file [format "set halo %.3f" $halo]
puts $file "set rows {"
foreach segment [concat $head_rows $spine_rows $region_rows] {
  lassign $segment row a b
  puts $file [format "  {%d %.3f %.3f}" $row [expr {$a + 0.0}] [expr {$b + 0.0}]]
}
puts $file "}"
close $file
