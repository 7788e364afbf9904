# ------------------------------------------------------------------
# ir_maps.tcl
# Static IR drop of VDD and VSS
# ------------------------------------------------------------------

set timing_corners {typ}
source flow/platform.tcl

read_db $::env(IR_DB)
join_pad_ring_supplies
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::platform/IHP_rcx_patterns.rules

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Activity comes from a simulation of the virus when one is given, or
# else from one vectorless rate on every net.
if {$::env(IR_VCD) ne ""} {
    read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
    puts "ir_maps: activity from $::env(IR_VCD)"
} else {
    set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5
    set_power_activity -input -activity $::env(IR_ACTIVITY) -duty 0.5
    puts "ir_maps: vectorless estimate, activity $::env(IR_ACTIVITY) on every net"
}
report_power

# Pads draw their current from the pad ring, and sign-off leaves it
# out, so they take no power in the grid.
foreach inst [[block] getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}

# ------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typ \
        -vsrc $::env(IR_OUT)/$net.vsrc \
        -voltage_file $::env(IR_OUT)/$net.voltage.csv \
        -error_file $::env(IR_OUT)/$net.errors.txt
}
