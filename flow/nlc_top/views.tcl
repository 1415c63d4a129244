# nlc_top abstract and timing views for chip integration, one corner per session
# env: VIEW_SOURCE (final top database), VIEW_CORNER (SS, TT or FF), VIEW_DIR, TILE_VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set view_dir $::env(VIEW_DIR)
set tile_views $::env(TILE_VIEWS)
file mkdir $view_dir

read_db $source

# Only this corner's Liberty is loaded: the kit's cells for the Vt flavors
# in use and the tile's view of the same corner. The SRAMs have a typical
# view only, which serves every corner with the SDC's 10% derate.
source flow/scripts/corner_liberty.tcl
read_corner_liberty $platform $corner
read_liberty $tile_views/nlc_tile_$corner.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# parasitics of the final stage
read_spef [file rootname $source].spef

# The top's functional SDC gives every input a driving cell, the clock ports
# too, and write_timing_model would count the clock driver's delay into
# every arc. So the clock ports are left out of set_driving_cell while the
# SDC is read. read_sdc runs each command at the global level, which is
# where the command is replaced.
rename ::set_driving_cell ::set_driving_cell_on_all
proc ::set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {core_clk axi_clk}} {
      lappend ports $port
    }
  }
  ::set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
}

# The scan enable is freed again so that the view keeps the scan arcs that
# the shift mode needs.
set ::clock_tree_built 1
read_sdc constraints/nlc_top_func.sdc
unset_case_analysis [get_ports scan_en]
rename ::set_driving_cell {}
rename ::set_driving_cell_on_all ::set_driving_cell

# write_timing_model takes the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nlc_top_$corner -cell_name nlc_top $view_dir/nlc_top_$corner.lib

# The abstract follows the layout, not the corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/nlc_top.lef
}
