# ------------------------------------------------------------------
# scan_swap.tcl
# Every flop becomes its scan twin
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/settings.tcl

load_stage $::env(BUILD_DIR)/1_floorplan.odb

# Runs before the grid, which the swap must not meet on IHP.
set scan_enable [[[instance_named {^u_pad_scan_en$}] findITerm p2c] getNet]

# The twin has two pins more, so the flop is made anew under its own
# name with the same connections.
set swapped 0
foreach inst [instances_of sg13g2_dfrbp*] {
    set name [$inst getName]
    regsub {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] {sg13g2_sdfrbp\1_\2} twin
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

set left [llength [instances_of sg13g2_dfrbp*]]
puts "scan_swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "scan_swap: plain flops are left"
}

global_connect
save_stage 2_scan_swap
