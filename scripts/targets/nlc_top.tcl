# nlc_top floorplan and scan targets

set num_terms [package_param NUM_TERMS]
set tiles [package_param NUM_TILES]
set tile_chains [package_param TILE_SCAN_CHAINS]
set core_chains [package_param TOP_OWN_CORE_CHAINS]
set axi_chains [package_param TOP_OWN_AXI_CHAINS]
set block_chain_count [expr {$tiles * $tile_chains}]
set chains [expr {$block_chain_count + $core_chains + $axi_chains}]

# utilization over the top's own rows
# The broadcast registers (coefficients, term enables, valid and four LMS
# controls) get a copy for each further tile column after placement, and the
# floorplan is judged with those clones counted. The outline was sized at
# RTL freeze for 52%. The LMS error unit came after the freeze on the same
# outline, and with its error filter of software-set zeros brings the start
# to 69% (design plan, section Outline at RTL freeze). The ceiling stays 1.2
# times the 52% of the requirements, as in the tile, since buffers may add a
# fifth to the cell area, so the top now starts over it.
set utilization_start 0.69
set utilization_tolerance 0.02
set utilization_ceiling [expr {1.2 * 0.52}]
set utilization_reserve [list SDFHx1_ASAP7_75t_L [expr {3 * ($num_terms * 17 + 7)}]]

# keep-outs
set halo_minimum_um 1.0

# pins: interface, ports, edge, span along the edge, count
# A span is a fraction of the edge from its west or south end. The west end
# of an edge is its west third and the centre its middle third.
set west_end {0 0.333}
set centre {0.333 0.667}
set interfaces [list \
  [list adc        {adc_*}                 west  {0 1}         [expr {96 + 1}]] \
  [list chan       {chan_*}                east  {0 1}         [expr {112 + 1}]] \
  [list peer_in    {peer_in_*}             north $centre       [expr {112 + 1}]] \
  [list peer_out   {peer_out_*}            south $centre       [expr {112 + 1}]] \
  [list axi        {s_axi_*}               north $west_end     112] \
  [list gain       {gain_state*}           north $west_end     6] \
  [list core_clock {core_clk core_rst_n}   north $centre       2] \
  [list axi_clock  {axi_clk axi_rst_n}     north {near axi 10} 2] \
  [list scan       {scan_*}                south $west_end     [expr {1 + 2 * $chains}]] \
]

# macros: by master or instance name, orientations, count
set macro_rules {
  master   fakeregfile_128x64 {R0 MY} 8
  master   fakeram7_64x256    {R0 MY} 1
  instance {u_tile[0-3]}      {R0}    4
  instance {u_tile[4-7]}      {MX}    4
}

# pass-through stages: registers, count, the tiles on either side of the
# middle channel, the first of them in the row at that end
set stage_regions {
  {u_pass_a[./]*} 113 u_tile1 u_tile2
  {u_pass_b[./]*} 113 u_tile5 u_tile6
}

# scan: own chains first to last on one clock, then the tiles' chains
set scan_chains [list \
  $block_chain_count [expr {$block_chain_count + $core_chains - 1}] core_clk \
  [expr {$block_chain_count + $core_chains}] [expr {$chains - 1}] axi_clk]
set block_chains {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend block_chains u_tile$tile [expr {$tile * $tile_chains}] $tile_chains
}
set chain_flops_max 1200
set chains_stitched_at {place final}

# routing layers
set top_layer M7
set supply_pin_layer ""
set layer_settings {flow/nlc_top/*.tcl flow/nlc_top/*.mk}
