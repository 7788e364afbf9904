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
# Read registers at the SRAM pins
# ------------------------------------------------------------------

# An SRAM's read leaves well under a nanosecond for the wire into its
# register, and placement pulled some read registers 300 um away
# towards the logic that they feed. Every flop that an SRAM output
# drives moves to that pin, just outside the macro's halo, and the
# detailed placement legalizes it there. Registers behind an inverter
# stay where they are, since moving those as well filled the narrow
# calibration channel.
proc read_loads {net depth} {
    set loads {}
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*dfrbp* $master]} {
            lappend loads $inst
        } elseif {$depth > 0 && [regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            set behind [read_loads [$output getNet] [expr {$depth - 1}]]
            if {[llength $behind] > 0} {
                lappend loads $inst {*}$behind
            }
        }
    }
    return $loads
}

set moved_registers 0
foreach sram [instances_of RM_IHPSG13_*] {
    set bounds [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set below [expr {abs($pin_y - [$bounds yMin]) < abs($pin_y - [$bounds yMax])}]
        set offset [dbu [expr {$macro_halo + $row_height}]]
        set target_y [expr {$below ? [$bounds yMin] - $offset : [$bounds yMax] + $offset}]
        foreach inst [read_loads [$iterm getNet] 0] {
            $inst setLocation $pin_x $target_y
            if {[string match *dfrbp* [[$inst getMaster] getName]]} {
                incr moved_registers
            }
        }
    }
}
puts "global_place: $moved_registers read registers moved to their SRAM pins"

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
