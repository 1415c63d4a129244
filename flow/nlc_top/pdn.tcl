# nlc_top power grid, M1 to M9
source flow/nlc_top/load.tcl
load_stage 2_1_floorplan.odb

# spine rows
# Each spine row meets a head row at the head's east edge. pdngen leaves the
# M1 rail of the head's piece without vias to M2, and those 44 um of rail then
# hang on the spine's M1 alone, so every pair of abutting rows is joined into
# one row first.
set block [ord::get_db_block]
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
}
set joined 0
dict for {y pair} $rows_at {
  if {[llength $pair] != 2} continue
  lassign [lsort -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}
  }}} $pair] west east
  if {[[$west getBBox] xMax] != [[$east getBBox] xMin]} continue
  set site [$west getSite]
  set name [$west getName]
  set orient [$west getOrient]
  set x [lindex [$west getOrigin] 0]
  set sites [expr {[$west getSiteCount] + [$east getSiteCount]}]
  odb::dbRow_destroy $west
  odb::dbRow_destroy $east
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  incr joined
}
puts "Joined $joined pairs of abutting rows."

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M5 straps run over the top's rows and stop at the tiles, whose own M5
# straps are their supply pins. M6 and M7 cross everything, the tiles
# included. M8 is at its widest (2.0 um) and closest spacing (1.0 um), since
# it carries the head's current west from the nearest bump column 30 um
# away. M9 is dense enough that every 16 um bump pad covers two straps of
# its net. M9 is the top's supply pin layer.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 3.2 -spacing 1.0 -pitch 8.4 -offset 4.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen would stand the V6 and V7 cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
# At its default pitch the V8 array breaks the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ring SRAMs
# Each ring SRAM draws about 16 mA through 44 M4 pins per net that run across
# its whole width. Its own M5 straps, one per net every 1.08 um, tap each
# pin seven or eight times and hand the current to the M6 straps above.
# The top halo stops 3 nm short of the rail of the first row above ring 1,
# so the top grid's M5 straps reach that rail, which 1.08 um left hanging on
# one via stack at the west edge (VDD drop 2.49% there, 1.98% with 0.972).
define_pdn_grid -name ring -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 0.972}
add_pdn_stripe -grid ring -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid ring -layers {M4 M5}
add_pdn_connect -grid ring -layers {M5 M6}

# kernel store: M4 pins, reached from the top's M5 straps
define_pdn_grid -name kernel -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid kernel -layers {M4 M5}

# tiles: supply pins on M5, reached from the M6 straps above them
define_pdn_grid -name tile -macro -cells nlc_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_db $build/2_2_pdn.odb
