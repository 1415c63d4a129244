# nlc_top, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
# The chip clock unit divides axi_clk from core_clk, so its rising edges are
# aligned with core_clk's and paths between the two stay timed as one-cycle
# synchronous paths.
create_clock -name axi_clk -period 1882 -waveform {0 941} [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have typical views only, so they carry 10% instead of 5%.
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Scan shift is a mode of its own, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# west, ADC deserializer
set adc_ports [get_ports adc_*]
set_input_delay {*}$core_outside -max 400 $adc_ports
set_input_delay {*}$core_outside -min 0 $adc_ports

# east, channelizer
set chan_ports [get_ports chan_*]
set_output_delay {*}$core_outside -max 380 $chan_ports
set_output_delay {*}$core_outside -min 0 $chan_ports

# north and south, the other corrector's bus
set peer_inputs [get_ports peer_in_*]
set_input_delay {*}$core_outside -max 470 $peer_inputs
set_input_delay {*}$core_outside -min 0 $peer_inputs
set peer_outputs [get_ports peer_out_*]
set_output_delay {*}$core_outside -max 470 $peer_outputs
set_output_delay {*}$core_outside -min 0 $peer_outputs

# north, gain state and core reset
set gain_ports [get_ports gain_state*]
set_input_delay {*}$core_outside -max 450 $gain_ports
set_input_delay {*}$core_outside -min 0 $gain_ports
set_input_delay {*}$core_outside -max 470 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# north, AXI4-Lite and its reset against axi_clk
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_input_delay {*}$axi_outside -max 940 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# south, scan
# Chains 0 to 38 run on core_clk, chain 39 is the top's axi_clk chain.
set scan_core_inputs [get_ports scan_en]
set scan_core_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 470 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max 470 $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay {*}$axi_outside -max 470 [get_ports {scan_in[39]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$axi_outside -max 470 [get_ports {scan_out[39]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[39]}]

# The tiles' chains in functional mode: scan_en is held low here, and inside
# a tile every scan_in pin reaches only SI pins of flip-flops whose SE pins
# follow the tile's scan_en pin, which the top's scan_en port drives
# (make check-scan-paths proves both on the final netlists). The tile's
# view still carries its SI setup arcs, so setup from the scan_in ports to
# the tiles' scan_in pins is false here. The scan_out ports are sampled only
# in shift mode (Boylebrook-NLC interface, Ports), so setup from the tiles'
# scan_out pins to them is false here too. Shift mode times both, and hold
# stays in both modes.
set_false_path -setup -from [get_ports scan_in*] -through [get_pins u_tile*/scan_in*]
set_false_path -setup -through [get_pins u_tile*/scan_out*] -to [get_ports scan_out*]
