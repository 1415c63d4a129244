# Fences for the LMS error filter's eight section units, for global
# placement only.
#
# The error filter fills most of the spine, and placed freely its units were
# strung along it: one unit's window bits lay up to 130 um apart, and the
# units' paths, 658 ps on gate delays alone, took 1,097 ps after placement.
# Each unit's logic is found from the netlist: the cells in the fan-in cone
# of its window registers (low_bank and high_bank of its position) and of
# the error bits that it finishes, back to flip-flops, that no other unit's
# cone holds. Each unit gets an exclusive region of the spine's full height,
# in unit order from west to east around the spine's middle, sized for its
# cells at the given density. The regions go again after global placement,
# so that repair and legalization later treat these cells like any other.

namespace eval error_fences {
  # positions of the window in a bank, bits of a window word
  variable units 8
  variable word_bits 20
}

# unit whose cone a register of the error filter starts, or -1
# Synthesis names some window registers after the unit ports they feed:
# g_unit[u].centre is position u of the low bank, g_unit[u].right position
# u+1, g_unit[u].left position u-1, and error_code the high bank's sign bits
# that make the error of phases 0 to 3.
proc error_fences::seed_unit {name} {
  variable units
  variable word_bits
  if {[regexp {^u_lms_error/(low|high)_bank\\\[(\d+)\\\]} $name -> bank bit]} {
    return [expr {$bit / $word_bits}]
  }
  if {[regexp {^u_lms_error/g_unit\\\[(\d+)\\\]\.(left|centre|right)\\\[} $name -> unit port]} {
    return [expr {$unit + [dict get {left -1 centre 0 right 1} $port]}]
  }
  # Phases 0 to 3 come from the high bank of units 4 to 7, phases 4 to 7
  # straight from units 0 to 3.
  if {[regexp {^u_lms_error/(lms_error|error_code)\\\[(\d+)\\\]} $name -> register bit]} {
    set phase [expr {$bit / 2}]
    return [expr {$phase < $units / 2 ? $phase + $units / 2 : $phase - $units / 2}]
  }
  if {[regexp {^u_lms_error/(boundary|first_end)\\\[} $name]} {
    return 0
  }
  if {[regexp {^u_lms_error/last_end\\\[} $name]} {
    return [expr {$units - 1}]
  }
  return -1
}

# combinational cells of the error filter in the fan-in cone of a register
proc error_fences::cone {register} {
  set cells {}
  set front [list $register]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          set name [$cell getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          if {![string match u_lms_error/* $name]} continue
          if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
          lappend cells $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $cells
}

# Create the fences at the given cell density. Returns the regions.
proc error_fences::create {density} {
  variable units
  variable word_bits
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # cells of each unit: registers and their cones; a cell in several cones
  # stays free
  set owner [dict create]
  set registers [dict create]
  foreach inst [$block getInsts] {
    set unit [seed_unit [$inst getName]]
    if {$unit < 0} continue
    dict lappend registers $unit $inst
    foreach cell [concat [list $inst] [cone $inst]] {
      set name [$cell getName]
      if {[dict exists $owner $name] && [lindex [dict get $owner $name] 0] != $unit} {
        dict set owner $name [list -1 $cell]
      } elseif {![dict exists $owner $name]} {
        dict set owner $name [list $unit $cell]
      }
    }
  }
  if {[dict size $registers] != $units} {
    error "error fences: registers of [dict size $registers] units found, not $units"
  }
  # each unit holds its two window words, less bits that synthesis found
  # constant
  dict for {unit list} $registers {
    if {[llength $list] < 2 * $word_bits - 4} {
      error "error fences: unit $unit has [llength $list] registers"
    }
  }
  set members [dict create]
  set area [dict create]
  for {set unit 0} {$unit < $units} {incr unit} {
    dict set members $unit {}
    dict set area $unit 0.0
  }
  set shared 0
  dict for {name entry} $owner {
    lassign $entry unit cell
    if {$unit < 0} {
      incr shared
      continue
    }
    dict lappend members $unit $cell
    set master [$cell getMaster]
    dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # the spine: between the south and the north tile rows, east of the first
  # tile column
  set south {}
  set north {}
  set west {}
  # a tile's top edge and bottom edge; the south row's top and the north
  # row's bottom bound the spine
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nlc_tile"} continue
    set box [$inst getBBox]
    lappend south [$box yMax]
    lappend north [$box yMin]
    lappend west [$box xMin]
  }
  set spine_south [tcl::mathfunc::min {*}$south]
  set spine_north [tcl::mathfunc::max {*}$north]
  if {$spine_north <= $spine_south} {
    error "error fences: no spine between the tile rows"
  }
  set core [$block getCoreArea]
  set spine_west [tcl::mathfunc::min {*}$west]
  set spine_east [$core xMax]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set height [expr {double($spine_north - $spine_south) / $dbu}]

  set widths {}
  set total 0
  for {set unit 0} {$unit < $units} {incr unit} {
    set width [expr {int(ceil([dict get $area $unit] / $density / $height * $dbu / $site_width)) * $site_width}]
    lappend widths $width
    incr total $width
  }
  set x [expr {(($spine_west + $spine_east - $total) / 2 / $site_width) * $site_width}]
  if {$x < $spine_west || $x + $total > $spine_east} {
    error "error fences: [expr {$total / $dbu}] um of fences do not fit in the spine"
  }

  set regions {}
  for {set unit 0} {$unit < $units} {incr unit} {
    set name error_unit_$unit
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set width [lindex $widths $unit]
    odb::dbBox_create $region $x $spine_south [expr {$x + $width}] $spine_north
    set group [odb::dbGroup_create $region $name]
    foreach cell [dict get $members $unit] {
      $group addInst $cell
    }
    puts [format "error fence %d: %d registers, %d cells, %.1f um2 in x %.3f to %.3f um (%.1f%%)" $unit \
      [llength [dict get $registers $unit]] [llength [dict get $members $unit]] [dict get $area $unit] [expr {double($x) / $dbu}] \
      [expr {double($x + $width) / $dbu}] \
      [expr {100.0 * [dict get $area $unit] / ($width * $height / $dbu)}]]
    lappend regions $region
    incr x $width
  }
  puts "error fences: $shared cells of several units left free"
  return $regions
}

# Take the fences off again: cells leave their groups, groups and regions go.
proc error_fences::remove {regions} {
  foreach region $regions {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
