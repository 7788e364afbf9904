# ------------------------------------------------------------------
# placed_check.tcl
# Constraints, macros and supplies of the placed chip
# ------------------------------------------------------------------

source flow/platform.tcl

read_db $::env(PLACED_DB)
join_pad_ring_supplies

# The make rule counts every STA warning of this read as a failure,
# since each names an object that the constraints do not match.
puts "placed_check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "placed_check: constraints read"

source $::platform/setRC.tcl

set failures {}

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------

# An endpoint counts as constrained when it has a setup slack, from a
# clock or from a maximum delay. Pins held by a tie cell or by case
# analysis are no endpoints, nor is a port that carries a clock.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set unconstrained {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set name [get_full_name $pin]
    if {$name in $clock_ports} {
        continue
    }
    if {[get_property $pin slack_max] ne "INF"} {
        continue
    }
    if {[string match {*/*} $name] && [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    lappend unconstrained $name
}
foreach name [lrange $unconstrained 0 19] {
    puts "placed_check: unconstrained endpoint $name"
}
puts "placed_check: [llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained] > 0} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [[block] getCoreArea]
set notch [[lindex [[block] getBlockages] 0] getBBox]
set macros [instances_of RM_IHPSG13_*]
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set clear [expr {[$box xMax] <= [$notch xMin] || [$box yMax] <= [$notch yMin]}]
    if {![$macro isFixed] || !$inside || !$clear} {
        lappend failures "macro [$macro getName] is not fixed inside the L"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$macro getName] and [$other getName] overlap"
        }
    }
}
puts "placed_check: [llength $macros] macros"

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

global_connect
set open_supplies 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_supplies < 20} {
                puts "placed_check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
            incr open_supplies
        }
    }
}
puts "placed_check: $open_supplies supply pins on no net"
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins on no net"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "placed_check: FAIL $failure"
    }
    error "placed_check: [llength $failures] failures"
}
puts "placed_check: PASS"
