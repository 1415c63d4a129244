# nlc_top fill, final checks, views and GDS
source flow/nlc_top/load.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_6_trim.odb
set reports $build/reports
file mkdir $reports

lassign [placed_area] cell_area row_area cells

# fill
# Only spacer cells go in after routing. Decap cells carry M1 shapes that
# can break spacing to the wires already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

# final checks
check_placement -verbose
if {![design_is_routed]} {
  error "the routed database has unrouted nets"
}
check_power_grid -net VDD
check_power_grid -net VSS

# views
# The database is written last, after the GDS, so that a failed stream
# leaves no finished stage behind, and ahead of extraction, which drops the
# router's patches.
write_def $build/6_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# GDS
# KLayout finds the LEFs relative to the DEF, and it also reads every LEF
# that lies beside the DEF. The top's folder holds the tile's routing LEF
# that load.tcl writes, a second nlc_tile macro ("Duplicate MACRO name"),
# so the stream reads a copy of the DEF in a folder of its own, with the
# technology file next to it. The kit ships no layout for either SRAM, so
# their cells stay empty, which the merge allows by name. The tile's layout
# comes from its own finished stage.
set stream_dir $build/stream
file delete -force $stream_dir
file mkdir $stream_dir
file copy $build/6_final.def $stream_dir/6_final.def
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $stream_dir/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef $tile_views/nlc_tile.lef \
  --reference-dir $stream_dir
set tile_gds $::env(TILE_GDS)
if {![file exists $tile_gds]} {
  error "no tile layout at $tile_gds"
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=nlc_top \
  -rd in_def=$stream_dir/6_final.def \
  -rd "in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds $tile_gds" \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$stream_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
write_db $build/6_final.odb

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

write_summary $reports/6_final_summary.txt [list \
  [format "cells %d, cell area %.1f um2, utilization %.1f%%" $cells $cell_area [expr {100 * $cell_area / $row_area}]]]
report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/6_final_timing.txt
report_clock_latency -scenes slow > $reports/6_final_clock.txt
report_clock_latency -scenes fast >> $reports/6_final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_cell_usage -file $reports/6_final_cells.txt
