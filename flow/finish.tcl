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

# One extraction, scaled per corner in the SPEF's capacitance unit as
# sign-off scales it. The router's extractor reads 2.2% more wire
# capacitance than sign-off's from the same rules (532.8 against
# 521.1 pF at nominal on route_7), which the scale takes back.
set extraction_scale 0.978
extract_parasitics -for_timing -ext_model_file $::platform/IHP_rcx_patterns.rules
set spef $::env(BUILD_DIR)/final.spef
write_spef $spef
set handle [open $spef]
set nominal [read $handle]
close $handle
foreach corner $timing_corners {
    set scale [format %.4f [expr {[dict get $corner_cap_scale $corner] * $extraction_scale}]]
    set corner_spef $::env(BUILD_DIR)/final_$corner.spef
    set handle [open $corner_spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner $corner_spef
}
unset nominal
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
