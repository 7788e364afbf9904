# ------------------------------------------------------------------
# global_route.tcl
# Macro pin diodes, global routes, antennas and repair
# ------------------------------------------------------------------

set timing_corners {slow fast}
source flow/platform.tcl
source flow/settings.tcl

set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/7_cts.odb
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Diodes at the SRAMs
# ------------------------------------------------------------------

# The macros' LEF has no antenna figures, so the router's check cannot
# see a long wire into a macro input, or from a macro output into a
# gate. A diode goes beside every macro input and every gate that a
# macro drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {iterm} {
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create [block] $::diode_master "sram_diode_$::diodes"]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::diodes
}

foreach sram [instances_of RM_IHPSG13_*] {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            add_diode $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![string match RM_IHPSG13_* [[[$sink getInst] getMaster] getName]]} {
                    add_diode $sink
                }
            }
        }
    }
}
puts "global_route: $diodes diodes at the SRAMs"

global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Each chip pin lies on its pad's bond pin, so the net between them
# needs no wire. Both routers leave these nets alone while they are
# special, until finishing.
foreach bterm [[block] getBTerms] {
    [$bterm getNet] setSpecial
}

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas

# ------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slews rise from the route estimate to extraction, and the SRAM
# address pins' limit of 0.6 ns was missed by 6% without a margin.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
foreach corner $timing_corners {
    puts "global_route: corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end

save_stage 8_global_route
