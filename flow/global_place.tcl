# ------------------------------------------------------------------
# global_place.tcl
# Global placement of the cells around the fixed macros
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/settings.tcl

load_stage $::env(BUILD_DIR)/3_pdn.odb

set_routing_layers -signal [join $signal_layers -]

# Timing weights the nets only, and the netlist stays as it is for the
# scan stitch, which builds the scan enable tree itself.
set timing_options [expr {$place_timing_driven ? "-timing_driven -keep_resize_below_overflow 0" : ""}]
global_placement -density $place_density {*}$timing_options

# ------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------

# Every supply pin is on a net.
set open_supplies 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "global_place: $open_supplies supply pins are on no net"
}

# Every macro is fixed inside the core and clear of the notch.
set core [[block] getCoreArea]
set notch [[lindex [[block] getBlockages] 0] getBBox]
foreach inst [instances_of RM_IHPSG13_*] {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set clear [expr {[$box xMax] <= [$notch xMin] || [$box yMax] <= [$notch yMin]}]
    if {![$inst isFixed] || !$inside || !$clear} {
        error "global_place: macro [$inst getName] is not fixed inside the L"
    }
}

save_stage 4_global_place
