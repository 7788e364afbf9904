# ------------------------------------------------------------------
# finish.tcl
# Filler cells, final checks, final layout and timing
# ------------------------------------------------------------------

set timing_corners {slow fast}
source flow/platform.tcl
source flow/settings.tcl

set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/9_detail_route.odb
set_propagated_clock [all_clocks]

# Chip pin nets plain again
foreach bterm [[block] getBTerms] {
    [$bterm getNet] clearSpecial
}

# Plain filler cells only: decap cells break rule M1.b of the kit.
filler_placement $filler_cells
check_placement -verbose
global_connect

# The final layout is written before extraction, which drops the
# router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::platform/IHP_rcx_patterns.rules
report_design_area
foreach corner $timing_corners {
    puts "finish: corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_clock_latency -clock core_clk
report_check_types -max_slew -max_capacitance -max_fanout -violators
