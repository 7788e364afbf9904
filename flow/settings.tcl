# ------------------------------------------------------------------
# settings.tcl
# Floorplan, grid, scan and placement settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set seal_and_bond        140.0
set pad_depth            180.0
set pad_width             80.0
set pad_gap                2.0
set pad_slots             24
set core_ring_gap         80.0
set die_step              10.0
set target_utilization     0.53
set notch_width_share      0.25
set notch_height_share     [expr {1.0 / 3.0}]
set macro_halo            10.0
set bank_channel         140.0
set cal_channel           80.0
set spine_west           723.0
set spine_east           863.0
set south_band_top       870.0
set site_width             0.48
set row_height             3.78

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set ring_width            10.0
set ring_spacing           5.0
set ring_core_offset      20.0
set top1_width             2.2
set top1_pitch            75.6
set top2_width             2.2
set top2_pitch            75.6
set dense_pitch_share      0.25
set sram_strap_width       2.0
set sram_strap_pitch      20.0
set corner_reach         200.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains            8
set scan_stripe           40.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density          0.60
set place_timing_driven    0
set signal_layers          {Metal1 Metal5}
set supply_layers          {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set cts_cluster_size       8
set cts_max_skew           0.25
set sram_clock_lead        0.5
set sram_buffer_delay      0.25
set sram_reach_cost        0.0002
set sram_clock_buffer      {sg13g2_buf_8}
set hold_margin            0.1

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route_adjustments      {Metal1 0.3 Metal2 0.2 Metal3 0.2 Metal4 0.05 Metal5 0.05}
set antenna_margin         10
set repair_slew_margin     15
set route_threads          8
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------

# A grade other than 133 MHz changes some of the values above in a
# file of its own.
if {[file exists flow/settings_$::env(GRADE).tcl]} {
    source flow/settings_$::env(GRADE).tcl
}
