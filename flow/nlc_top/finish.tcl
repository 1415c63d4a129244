# nlc_top fill, final checks, views and GDS
source flow/nlc_top/load.tcl
define_scenes
set ::clock_tree_built 1
load_stage 5_6_trim.odb
set reports $build/reports
file mkdir $reports

lassign [placed_area] cell_area row_area cells

# register names of the LMS sums
# Synthesis maps u_lms's snapshot array (eight words of ACC_BITS) and its
# two half sums as wide words, so the netlist names them snapshot[0..1][0..95]
# and half_sum[0][0..51], where the RTL has snapshot[tile][bit] and
# half_sum[half][bit]. A check that pairs registers by name then compares
# the wrong ones. Each snapshot register takes its RTL name from the tile
# pin that its data input reads (u_tileN/lms_snapshot[b]), and each half
# sum register from the tiles of the snapshots that it adds (tiles 0, 1, 4,
# 5 for half 0), its bit being its place within that half.
proc data_sources {inst} {
  set sources [dict create]
  set seen [dict create]
  set queue [list [[$inst findITerm D] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        dict set sources "[$driver getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $sources]
}

proc lms_register_names {} {
  set block [ord::get_db_block]
  set half_bits 0
  set renames {}
  foreach kind {snapshot half_sum} {
    foreach inst [$block getInsts] {
      if {![regexp "^u_lms/$kind\\\\?\\\[(\\d+)\\\\?\\\]\\\\?\\\[(\\d+)\\\\?\\\](.*)\$" [$inst getName] -> word bit suffix]} continue
      set sources [data_sources $inst]
      if {$kind eq "snapshot"} {
        set pins [lsearch -all -inline -regexp $sources {^u_tile[0-7]/lms_snapshot\[[0-9]+\]$}]
        if {[llength $pins] != 1 || ![regexp {^u_tile([0-7])/lms_snapshot\[([0-9]+)\]$} [lindex $pins 0] -> tile tile_bit]} {
          error "[$inst getName] reads [llength $pins] tile snapshot pins"
        }
        lappend renames $inst "u_lms/snapshot\\\[$tile\\\]\\\[$tile_bit\\\]$suffix"
        set tile_of([$inst getName]) $tile
      } else {
        set tiles {}
        foreach source $sources {
          set register [string range $source 0 [expr {[string last / $source] - 1}]]
          if {[info exists tile_of($register)]} {
            lappend tiles $tile_of($register)
          }
        }
        set tiles [lsort -unique $tiles]
        switch -- $tiles {
          {0 1 4 5} {set half 0}
          {2 3 6 7} {set half 1}
          default {error "[$inst getName] adds the snapshots of tiles $tiles"}
        }
        set half_bits [expr {max($half_bits, $bit + 1)}]
        lappend renames $inst [list $half $bit $suffix]
      }
    }
  }
  # Half sums: the bits of each half stand in order, half 0 first.
  set width [expr {$half_bits / 2}]
  set final {}
  foreach {inst name} $renames {
    if {[llength $name] == 3} {
      lassign $name half bit suffix
      if {$bit < $half * $width || $bit >= ($half + 1) * $width} {
        error "[$inst getName] adds half $half but stands at bit $bit of $half_bits"
      }
      set name "u_lms/half_sum\\\[$half\\\]\\\[[expr {$bit - $half * $width}]\\\]$suffix"
    }
    lappend final $inst $name
  }
  # two steps, since a new name can be an old one
  set count 0
  foreach {inst name} $final {
    $inst rename "lms_rename_[incr count]"
  }
  foreach {inst name} $final {
    $inst rename $name
  }
  puts "LMS register names: [expr {[llength $final] / 2}] registers named as in the RTL"
  return [expr {[llength $final] / 2}]
}
lms_register_names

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
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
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
  -rd "in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $tile_gds" \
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
