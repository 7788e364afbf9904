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

# The SRAMs' read registers lay 400 um from the pins behind a weak
# buffer at 150 MHz, and timing weights keep them near. Both grades
# place the same way.
set place_timing_driven    1
set signal_layers          {Metal1 Metal5}
set supply_layers          {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# A gate site holds one gate of each kind, two ties and a diode. Its
# pitch puts a site within about 100 um of any register in open rows.
set spare_pitch          140.0
set spare_gates          {inv sg13g2_inv_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1}
set spare_flops_per_site   2
set spare_flop_units     {sort u_core.u_sort.* regs u_core.u_regs.* seq u_core.u_seq.* map u_core.u_map.*}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set cts_cluster_size       8
set cts_max_skew           0.25
set sram_clock_lead        0.5
set sram_buffer_delay      0.25
set sram_reach_cost        0.0002
set sram_clock_buffer      {sg13g2_buf_8}
set sram_read_buffer       sg13g2_buf_4
set sram_read_reach        120.0
set sram_read_reserve      1.0
set hold_margin            0.1

# Repair brings every path to this setup margin, so that spare cells
# and a new placement do not eat into the released margins.
set setup_margin           0.7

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
