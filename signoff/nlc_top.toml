include = ["signoff/nlc_top.limits.toml", "signoff/nlc_top.bumps.toml"]
design = "design.json"
patience = 4

# axi_clk is divided from core_clk by the chip clock unit, and its rising
# edges meet every other core_clk edge at the ports, so paths between the
# two are timed as synchronous one-cycle paths with no synchronizers
# (Boylebrook-NLC design plan, section Clocks).
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/nlc_top/1_synth.v"
odb = "build/nlc_top/6_final.odb"
gds = "build/nlc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_top_shift.sdc"]

[[macro]]
name = "nlc_tile"
lef = "build/nlc_tile/views/nlc_tile.lef"
gds = "build/nlc_tile/6_final.gds"
lib = { slow = "build/nlc_tile/views/nlc_tile_SS.lib", typical = "build/nlc_tile/views/nlc_tile_TT.lib", fast = "build/nlc_tile/views/nlc_tile_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the top's own chains after synthesis"


[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 is always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[31]", "s_axi_rdata[29]", "s_axi_rdata[28]"]
reason = "no register has a field above bit 24 except ID, whose bits 31, 29 and 28 are 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the interface leaves the protection inputs unused"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has a field above bit 24"
