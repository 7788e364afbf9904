# ------------------------------------------------------------------
# views.tcl
# Abstract, netlists, parasitics, constraints and timing views
# ------------------------------------------------------------------

# Each timing view is written in a session of its own with only its
# corner loaded: with several corners loaded, the fast view takes the
# slow corner's clock-to-output delays.
if {[info exists ::env(VIEWS_CORNER)]} {
    set timing_corners [list $::env(VIEWS_CORNER)]
}
source flow/platform.tcl

set views $::env(VIEWS_DIR)
set ::clock_tree_built 1
load_stage $::env(VIEWS_DB)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------

if {[info exists timing_corners]} {
    set corner $::env(VIEWS_CORNER)
    read_spef -corner $corner $views/spef/chicory_$corner.spef
    puts "views: corner $corner, func constraints"
    report_worst_slack -max
    report_worst_slack -min

    # The model is timed without the board's drivers, because the model
    # writer counts a port's driving cell into every arc. The constraints
    # are read again into a mode of their own with set_driving_cell
    # skipped, which replaces the first mode and its constraints.
    rename set_driving_cell board_driving_cell
    proc set_driving_cell {args} {}
    read_sdc -mode model $::env(SDC_FILE)
    rename set_driving_cell {}
    rename board_driving_cell set_driving_cell
    set_mode model
    set_propagated_clock [all_clocks]
    puts "views: corner $corner, model constraints"
    report_worst_slack -max
    report_worst_slack -min

    file mkdir $views/lib
    write_timing_model -corner $corner -library_name chicory_$corner -cell_name chicory $views/lib/chicory_$corner.lib
    exit
}

# ------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------

file mkdir $views/lef $views/verilog $views/sdc $views/spef
write_abstract_lef $views/lef/chicory.lef
write_verilog $views/verilog/chicory.v
write_verilog -include_pwr_gnd $views/verilog/chicory_pwr.v

# ------------------------------------------------------------------
# Constraints of every mode
# ------------------------------------------------------------------

# The first mode replaces the one of the layout session.
foreach mode {func mbist shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $views/sdc/chicory_$mode.sdc
}

# ------------------------------------------------------------------
# Parasitics of every corner
# ------------------------------------------------------------------

# Extraction drops the router's patches, so it comes last and the
# database is never written back. One extraction is scaled per corner
# in the capacitance unit, with the extractor's correction to sign-off.
set extraction_scale 0.978
extract_parasitics -for_timing -ext_model_file $::platform/IHP_rcx_patterns.rules
set nominal_spef $views/spef/chicory_nominal.spef
write_spef $nominal_spef
set handle [open $nominal_spef]
set nominal [read $handle]
close $handle
file delete $nominal_spef

foreach corner {slow typ fast} {
    set scale [format %.4f [expr {[dict get $corner_cap_scale $corner] * $extraction_scale}]]
    if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled] != 1} {
        error "views: the extracted SPEF has no capacitance unit of 1 PF to scale"
    }
    set handle [open $views/spef/chicory_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    puts "views: spef $corner, capacitance scale $scale"
}
