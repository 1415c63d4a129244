# nlc_tile fill, final checks, views and GDS
source flow/nlc_tile/load.tcl
source flow/scripts/load_report.tcl

# fast corner
set slow_libs [lmap lib [get_libs *] {$lib name}]
foreach lib {
  AO_LVT_FF_nldm_211120.lib.gz
  INVBUF_LVT_FF_nldm_220122.lib.gz
  OA_LVT_FF_nldm_211120.lib.gz
  SEQ_LVT_FF_nldm_220123.lib
  SIMPLE_LVT_FF_nldm_211120.lib.gz
} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
set fast_libs [lmap lib [get_libs *_FF_*] {$lib name}]
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

set ::clock_tree_built 1
load_stage 5_2_route.odb
set reports $build/reports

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
report_register_loads 16 $reports/6_final_loads.txt * $control_registers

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
# KLayout finds the LEFs relative to the DEF, so the technology file is
# written next to it.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --reference-dir $build
exec klayout -zz \
  -rd design_name=nlc_tile \
  -rd in_def=$build/6_final.def \
  -rd in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
write_db $build/6_final.odb

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

set summary [open $reports/6_final_summary.txt w]
foreach check {{func max} {func min} {shift min}} {
  lassign $check mode side
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach scene {slow fast} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts $summary [format "%-5s %-5s %-4s worst %8.1f ps  tns %9.1f ps" $mode \
      [expr {$side eq "max" ? "setup" : "hold"}] $scene [expr {$slack * 1e12}] [expr {$tns * 1e12}]]
  }
}
set_case_analysis 0 [get_ports scan_en]
set worst_slew 0.0
set clock_pins [get_pins -of_objects [all_registers] -filter is_clock]
foreach pin $clock_pins {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $summary [format "clock pins %d, worst slew %.1f ps" [llength $clock_pins] $worst_slew]
close $summary

report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/6_final_timing.txt
report_clock_latency -scenes slow > $reports/6_final_clock.txt
report_clock_latency -scenes fast >> $reports/6_final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_cell_usage -file $reports/6_final_cells.txt
