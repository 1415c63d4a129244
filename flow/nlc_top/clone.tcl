# nlc_top clones of the registers that it broadcasts to all eight tiles
source flow/nlc_top/load.tcl
source flow/scripts/clone_registers.tcl
load_stage 3_1_place_gp.odb

# A load on a tile is located at its pin, not at the tile's centre: the pins
# lie along the tile's edge at the spine, 40 um from the centre. Located at
# the centres, the partition cut the north row from the south row first, so
# one copy served tiles 0 and 1 and another tiles 4 and 5, and both went
# between the two tile columns, where legalization stacked the copies of all
# 64 coefficient bits in the spine (up to 99% of its rows at x = 110 to
# 120 um) and detailed routing met most of its violations.
proc register_loads::location {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } elseif {[[[$object getInst] getMaster] isBlock]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# broadcast registers
# A register counts when its loads reach one of these pins on every tile:
# the coefficients, the term enables, valid and the four LMS controls.
set broadcast_pins {coef_data* coef_enable* feed_valid lms_epoch lms_sample lms_adapt lms_term*}
set tile_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "nlc_tile"} {
    incr tile_count
  }
}
set broadcast {}
foreach inst [register_loads::registers] {
  set output [register_loads::output $inst]
  if {$output eq ""} continue
  set tiles {}
  foreach load [register_loads::trace [$output getNet]] {
    set object [lindex $load 0]
    if {![string match *dbITerm* $object]} continue
    set tile [$object getInst]
    if {[[$tile getMaster] getName] ne "nlc_tile"} continue
    set pin [[$object getMTerm] getName]
    foreach pattern $broadcast_pins {
      if {[string match $pattern $pin]} {
        dict set tiles [$tile getName] 1
      }
    }
  }
  if {[dict size $tiles] == $tile_count} {
    lappend broadcast $inst
  }
}

# One copy for each tile column, so that each drives the north and the south
# tile of its column. These nets have slack at global placement, but a single
# register would otherwise drive a net across the whole die.
set copies 0
foreach inst $broadcast {
  incr copies [register_loads::split_register $inst 2 INVx2_ASAP7_75t_L]
}
puts "Cloned [llength $broadcast] broadcast registers: $copies copies"

# LMS error unit's section controls
# Each control bit sets a shift or a sign in all eight section units, about
# 200 loads, and its buffer tree alone took 400 ps of the units' cycle at the
# first placement of the unit. Its registers get a copy for every 32 loads,
# each placed with its loads.
set copies [clone_registers 32 {} {u_lms_error/*}]
puts "Cloned LMS error controls: $copies copies"
global_connect

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

write_db $build/3_2_clone.odb
