# ------------------------------------------------------------------
# scan_hold.tcl
# Hold repair in shift and capture
# ------------------------------------------------------------------

set timing_corners {slow fast}
source flow/platform.tcl
source flow/settings.tcl

# In test mode every register runs on the clk pad, so the capture
# cycle times the functional paths between the link, APB and core
# trees on one clock. Their insertion delays differ by up to 2 ns, and
# the functional constraints leave the crossings without hold checks.
set ::env(SDC_FILE) $::env(TEST_SDC_FILE)
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/8_global_route.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach bterm [[block] getBTerms] {
    [$bterm getNet] setSpecial
}

estimate_parasitics -global_routing
foreach corner $timing_corners {
    puts "scan_hold: before repair, corner $corner"
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_worst_slack -min

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set reports $::env(BUILD_DIR)/reports
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_scan_hold.rpt

check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
foreach corner $timing_corners {
    puts "scan_hold: corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -min

save_stage 8_scan_hold
