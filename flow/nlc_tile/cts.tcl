# nlc_tile clock tree and timing repair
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

load_stage 3_place.odb

# nets named like an instance
# The clone stage names each load inverter's output net after the inverter.
# Yosys refuses a netlist with such a pair and the SPEF reader takes the net
# for the instance, so the net gets a name of its own.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    error "net $name shares its name with an instance and can't be renamed"
  }
}

# clock tree
# The platform estimates clock wires at about 51 ohm/um, while the trunk
# is routed on M5 at 19 ohm/um, so the builder is given M5 values.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
set ::clock_tree_built 1

# The SDC is read again on the built tree, so that the clock is propagated
# and the port delays count from the mean register clock arrival. Clock
# nets get their parasitics only once the clock is propagated.
read_constraints $func_sdc
estimate_parasitics -placement
detailed_placement

# setup and hold repair
# Hold inside the tile reads a few ps worse in flat timing of the top than
# alone, so the hold margin is 20 ps. An input's hold budget of 0 ps leaves
# out the clock-to-output and wire delay of the top's launching register, so
# the inputs keep 5 ps of it: their minimum delay is raised by 15 ps for the
# repair and put back after it.
# The repair may use the kit's hold buffers (HB*), which are left out of
# every other step. Built from BUFx2 alone, the 3,400-odd hold buffers filled
# the band along the pins to 90% and most of its violations at detailed route
# lay there.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
set_input_delay {*}$outside -min 15 $data_inputs
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 20

# Hold in shift mode differs from the functional mode only in the scan
# paths, which scan_en opens. Holding scan_en at 0 hides them, so it is
# left free for a second hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 $data_inputs
set_dont_use [get_lib_cells */HB*]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set reports $build/reports
set summary [open $reports/4_cts_summary.txt w]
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

report_checks -path_delay min_max -group_path_count 5 -format full_clock -digits 1 > $reports/4_cts_timing.txt
report_clock_latency -scenes slow > $reports/4_cts_clock.txt
report_clock_latency -scenes fast >> $reports/4_cts_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_register_loads 16 $reports/4_cts_loads.txt * $control_registers

write_db $build/4_cts.odb
