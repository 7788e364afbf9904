# ------------------------------------------------------------------
# power.tcl
# Power at a workload from the simulator's activity
# ------------------------------------------------------------------

set min_annotated 95.0

proc stop {message} {
    puts "power: FAIL, $message"
    exit 1
}

foreach name {POWER_NETLIST POWER_TOP POWER_SDC POWER_SPEF POWER_VCD POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {POWER_NETLIST POWER_SDC POWER_SPEF POWER_VCD} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        stop "$name $::env($name) cannot be read or is empty"
    }
}

# ------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------

# Messages that reading the release netlists gives: pad fillers and
# corners without Liberty, the unused inputs of spare cells, and the
# platform's pad LEF without its last line
set allowed_warnings {ORD-2011 STA-9701 ODB-9700}

# Runs one reading step, and stops on its error or on any warning
# not allowed above.
proc read_step {what script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$status} {
        stop "$what: $message"
    }
    foreach line [split $output "\n"] {
        if {[regexp {(WARNING|ERROR|Warning|Error)\s*([A-Z]+-\d+)?} $line -> kind code]
                && [lsearch -exact $::allowed_warnings $code] < 0} {
            stop "$what: $line"
        }
    }
}

# Sign-off takes power at the typical corner.
set timing_corners {typ}
read_step "reading the kit" { source flow/platform.tcl }
read_step "reading $::env(POWER_NETLIST)" {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
}
# The netlist has its clock tree, so clock slews are the tree's own.
read_step "reading $::env(POWER_SDC)" {
    read_sdc $::env(POWER_SDC)
    set_propagated_clock [all_clocks]
}
read_step "reading $::env(POWER_SPEF)" { read_spef -corner typ $::env(POWER_SPEF) }
set corner [sta::find_corner typ]

# A driver without parasitics is allowed only on a net without loads,
# as on the unused spare cells and tie cells.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics_report [sta::redirect_string_end]
set unloaded 0
set loaded {}
set block [ord::get_db_block]
foreach line [split $parasitics_report "\n"] {
    if {![regexp {^\s*(\S+)/(\w+)\s*$} $line -> instance_name pin_name]} {
        continue
    }
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
        set instance [$block findInst [string map {\\ {}} $instance_name]]
    }
    if {$instance eq "NULL" || [set iterm [$instance findITerm $pin_name]] eq "NULL"} {
        stop "parasitics report names $instance_name/$pin_name, which is not in the netlist"
    }
    set net [$iterm getNet]
    set loads 0
    if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
    }
    if {$loads > 0} {
        lappend loaded $instance_name/$pin_name
    } else {
        incr unloaded
    }
}
if {[llength $loaded] > 0} {
    stop "[llength $loaded] loaded drivers have no parasitics in $::env(POWER_SPEF), first [lindex $loaded 0]"
}
puts "power: parasitics on every loaded driver, $unloaded unloaded drivers without"

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

read_step "reading $::env(POWER_VCD)" { read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD) }

sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation_report [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)\s*$} $annotation_report -> annotated]} {
    stop "no pin takes its activity from $::env(POWER_VCD) (scope $::env(POWER_SCOPE))"
}
set lines [split $annotation_report "\n"]
set listed [lsearch -exact $lines "Unannotated pins:"]
if {$listed < 0} {
    stop "activity report lists no unannotated pins"
}
set unannotated_pins [lmap line [lrange $lines [expr {$listed + 1}] end] {
    if {[string trim $line] eq ""} continue
    string trim $line
}]
set unannotated [llength $unannotated_pins]

# Pins of the cells and ports of the chip, against which the listed
# unannotated pins count. The timer's own summary can count pins
# outside this set.
set total_pins [expr {[llength [get_pins *]] + [llength [get_ports *]]}]
if {$unannotated > $total_pins} {
    stop "$unannotated unannotated pins listed of $total_pins"
}
set annotated [expr {$total_pins - $unannotated}]
set annotated_share [expr {100.0 * $annotated / $total_pins}]

# Clock pins of registers and SRAMs. The timer takes a clock pin's
# activity from its SDC clock, so only the annotation is judged here;
# the simulated clock period is checked where the window is cut.
foreach pin $unannotated_pins {
    set missing([string map {\\ {}} $pin]) 1
}
set clock_pins [all_registers -clock_pins]
set clock_annotated 0
foreach pin $clock_pins {
    if {![info exists missing([string map {\\ {}} [get_full_name $pin]])]} {
        incr clock_annotated
    }
}
set clock_share [expr {[llength $clock_pins] ? 100.0 * $clock_annotated / [llength $clock_pins] : 0.0}]

puts [format "power: activity on %d of %d pins (%.2f%%), %d of %d register and SRAM clock pins (%.2f%%)" \
    $annotated $total_pins $annotated_share $clock_annotated [llength $clock_pins] $clock_share]
set unannotated_file [file join $::env(POWER_OUT) unannotated.txt]
set handle [open $unannotated_file w]
puts $handle [join $unannotated_pins "\n"]
close $handle
if {$annotated_share < $min_annotated} {
    stop [format "activity on %.2f%% of the pins, fewer than %.0f%% (unannotated pins in %s)" \
        $annotated_share $min_annotated $unannotated_file]
}
if {$clock_share < $min_annotated} {
    stop [format "activity on %.2f%% of the clock pins, fewer than %.0f%%" $clock_share $min_annotated]
}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

report_power -corner typ

set groups {total sequential combinational clock macro pad}
set values [sta::design_power $corner]
if {[llength $values] != 4 * [llength $groups]} {
    stop "design power gives [llength $values] values"
}
foreach group $groups {
    set total($group) [lindex $values [expr {4 * [lsearch $groups $group] + 3}]]
}

set instances_file [file join $::env(POWER_OUT) instances.tsv]
set handle [open $instances_file w]
puts $handle [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
set count 0
set sum 0.0
foreach instance [get_cells *] {
    set power [sta::instance_power $instance $corner]
    if {[llength $power] != 4} {
        stop "no power for instance [get_full_name $instance]"
    }
    puts $handle [join [list [get_full_name $instance] [get_property $instance ref_name] {*}$power] "\t"]
    set sum [expr {$sum + [lindex $power 3]}]
    incr count
}
close $handle

# The instances must add up to the design's total.
if {abs($sum - $total(total)) > 1.0e-3 * $total(total)} {
    stop [format "instances add up to %.3f mW, design total %.3f mW" [expr {$sum * 1e3}] [expr {$total(total) * 1e3}]]
}

puts [format "power: %d instances in %s" $count $instances_file]
foreach group [lrange $groups 1 end] {
    puts [format "power: %-13s %8.3f mW" $group [expr {$total($group) * 1e3}]]
}
puts [format "power: total %.3f mW" [expr {$total(total) * 1e3}]]
puts "power: PASS"
exit 0
