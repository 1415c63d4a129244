# nlc_tile abstract and timing views for the top, one corner per session
# env: VIEW_SOURCE (tile database), VIEW_CORNER (SS, TT or FF), VIEW_DIR
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $source

# Only this corner's Liberty is loaded, for the Vt flavors that the tile uses.
# With several corners in one session the fast view got the slow
# clock-to-output and hid hold misses at the top.
source flow/scripts/corner_liberty.tcl
read_corner_liberty $platform $corner

# parasitics of the stage that the database comes from
source $platform/setRC.tcl
set spef [file rootname $source].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# With ::timing_views set, the tile's functional SDC puts no driving cell on
# the clock port, which write_timing_model would otherwise count into every
# arc. The SDC propagates the clock once the tree is built. The scan enable is
# freed again so that the view keeps the scan arcs the top needs in shift mode.
regexp {^([0-9]+)_} [file tail $source] -> stage
set ::clock_tree_built [expr {$stage >= 4}]
set ::timing_views 1
read_sdc constraints/nlc_tile_func.sdc
unset_case_analysis [get_ports scan_en]

# The model's clock-to-output arcs and its insertion delay must come from the
# same clock, or a top with ideal clocks subtracts an insertion delay that the
# arcs never held. So the clock is propagated even before the tree is built.
set_propagated_clock [all_clocks]

# write_timing_model takes the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nlc_tile_$corner -cell_name nlc_tile $view_dir/nlc_tile_$corner.lib

# The abstract follows the layout, not the corner, so the slow session writes it.
if {$corner ne "SS"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $view_dir/nlc_tile.lef

# M5 obstruction: the pin band only
# The top's global router halves the capacity of M6 wherever a macro's own
# obstruction covers M5, since the default M6-M7 via is wider than 0.8 of the
# M6 pitch along the track, and over the tiles M6 is the top's only east-west
# layer. The abstract therefore obstructs M5 only in a band along the pin
# edge. Above it the tile's own M5 wires are not in the abstract, so a top
# that places this abstract must close M5 over the rest of the tile by a
# routing obstruction of its own. The band's height in um:
set m5_band 1.0
set file [open $view_dir/nlc_tile.lef]
set text [read $file]
close $file
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
  error "the abstract has no OBS section"
}
set obs [string range $text $obs_start end]
set pattern {LAYER M5 ;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+;}
if {[llength [regexp -all -inline -indices $pattern $obs]] != 5} {
  error "expected one M5 obstruction rectangle in the abstract"
}
lassign [regexp -inline $pattern $obs] all x0 y0 x1 y1
if {$y0 != 0} {
  error "the M5 obstruction does not start at the pin edge (y $y0)"
}
lassign [lindex [regexp -all -inline -indices $pattern $obs] 0] first last
set band "LAYER M5 ;\n     RECT  $x0 $y0 $x1 [format %.3f [expr {$y0 + $m5_band}]] ;"
set file [open $view_dir/nlc_tile.lef w]
puts -nonewline $file "[string range $text 0 [expr {$obs_start - 1}]][string replace $obs $first $last $band]"
close $file
