# nlc_tile floorplan and scan targets

set num_terms [package_param NUM_TERMS]
set tile_chains [package_param TILE_SCAN_CHAINS]

# utilization
# The outline has room for the 500 clone flops that the clone stage adds after
# global placement, so the floorplan is judged with them counted. Repair,
# clock tree and hold buffers may then add a fifth to the cell area, which
# sets the ceiling of 72% after placement and on the final database.
set utilization_start 0.60
set utilization_tolerance 0.02
set utilization_ceiling [expr {1.2 * $utilization_start}]
set utilization_reserve {SDFHx1_ASAP7_75t_L 500}

# keep-outs
set halo_minimum_um 0

# pins: interface, ports, edge, span along the edge, count
set interfaces [list \
  [list feed        {feed_*}                south {0 1} [expr {240 + 1}]] \
  [list coef        {coef_*}                south {0 1} [expr {$num_terms * (16 + 1)}]] \
  [list cfg         {cfg_*}                 south {0 1} [expr {$num_terms * (15 + 1)}]] \
  [list lms         {lms_*}                 south {0 1} [expr {1 + 1 + 2 + 1 + 3 + 24}]] \
  [list out         {out_*}                 south {0 1} [expr {14 + 1}]] \
  [list scan        {scan_*}                south {0 1} [expr {1 + 2 * $tile_chains}]] \
  [list clock_reset {core_clk core_rst_n}   south {0 1} 2] \
]

# macros and placement regions
set macro_rules {}
set stage_regions {}

# scan: chains first to last on one clock
set scan_chains [list 0 [expr {$tile_chains - 1}] core_clk]
set block_chains {}
set chain_flops_max 1200
set chains_stitched_at {place final}

# routing layers
set top_layer M5
set supply_pin_layer M5
set layer_settings {flow/nlc_tile/*.tcl flow/nlc_tile/*.mk}
