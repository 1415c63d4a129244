# Boylebrook-NLC top: limits from the specification
kind = "block"
kit = "asap7"

# planned 13,000 cells of its own; ceiling at twice that
cells = 26000

[limits]
# 3% per rail in all, shared as 2.0% in the top (to the tile pins) and 1.0% in the tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
# The requirements take 5 mW per ring SRAM and 2 mW for the kernel store.
# macro_mw is added to the macro model's own power. The ring SRAM model
# already draws 5.9 mW at the workload, so it has no entry here.
macro_mw.fakeram7_64x256 = 2.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west: ADC deserializer
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# east: channelizer
[[timing.port]]
name = "chan_*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# north: the other corrector's output bus
[[timing.port]]
name = "peer_in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# south: that bus out
[[timing.port]]
name = "peer_out_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# north: AXI4-Lite, against axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# north: gain state
[[timing.port]]
name = "gain_*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# north: synchronous resets, half a period of their own clock
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift at 100 MHz, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every other port in func: clocks, scan, half a core_clk period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# 8 samples a cycle at 1.0625 GHz
[[goal]]
figure = "bench_throughput_gsps"
min = 8.5

# input register to output register
[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

# outline fixed at RTL freeze: 340.740 x 170.370 um (2:1), from 52% starting
# utilization of the top's placeable area
[[goal]]
figure = "die_area_um2"
min = 58051.0
max = 58052.0
