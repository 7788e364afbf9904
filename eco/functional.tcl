# ------------------------------------------------------------------
# functional.tcl
# Saturating fault counters and VERSION 0x02 on spares
# ------------------------------------------------------------------

set timing_corners {slow fast}
source flow/platform.tcl
source flow/settings.tcl
source eco/functional_settings.tcl

set ::clock_tree_built 1
load_stage $::env(FROZEN_DB)
set_propagated_clock [all_clocks]

set record [open $::env(BUILD_DIR)/functional_record.txt w]

proc note {text} {
    puts "functional: $text"
    puts $::record $text
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "functional: [$inst getName] has no output"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Free spare gates
# ------------------------------------------------------------------

# A spare gate is free while its output drives nothing. Each site's
# tie nets (spare_N_high, spare_N_low) give the constant inputs.
set free {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_(\d+)_(inv|nand2|nor2|a21oi|o21ai|mux2)$} [$inst getName] -> site kind]} {
        continue
    }
    if {[[output_pin $inst] getNet] ne "NULL"} {
        continue
    }
    dict lappend free $kind [list $inst $site {*}[centre $inst]]
}

# A two-input function from the gates of a site, with the third input
# of a complex gate held by the site's ties:
#   kind  signal pins  tied pins
set functions {
    nand2 {
        {nand2 {A B}   {}}
        {a21oi {A1 A2} {B1 low}}
        {o21ai {A1 B1} {A2 low}}
    }
    nor2 {
        {nor2  {A B}   {}}
        {o21ai {A1 A2} {B1 high}}
        {a21oi {A1 B1} {A2 high}}
    }
    inv {
        {inv   {A}     {}}
        {nand2 {A}     {B high}}
        {nor2  {A}     {B low}}
    }
    aoi21 {
        {a21oi {A1 A2 B1} {}}
    }
}

# The plain gates (size 2) are the strong ones, kept for the long
# wires of the last levels. Near the bits, where wires are short, a
# plain gate costs this much distance more than a complex one.
set plain_cost [dbu 30]

# On the last levels a complex gate (size 1) costs this much more, so
# that a plain gate is taken from farther away.
set weak_cost [dbu 400]
set used_cells {}
set new_nets {}
set touched_nets {}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

# The spares are dont_touch against repair, which also bars edits.
# They are opened for the change and closed again before saving.
foreach inst [[block] getInsts] {
    if {[regexp {^(spare_|revision_spare_|u_core\.u_regs\.u_revision\.)} [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [[block] getNets] {
    if {[regexp {^spare_(flop_)?\d+_(high|low)$} [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Builds one gate of a function at the nearest free spare to the centre
# of its inputs' drivers, and returns its output net.
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    error "functional: net [$net getName] has no driver"
}

# The gate goes to the free spare nearest the centre of its inputs'
# drivers and of any loads given.
proc gate {function inputs name purpose {loads {}} {strong 0}} {
    set places [lmap net $inputs { driver_place $net }]
    foreach load $loads {
        lappend places [centre [$load getInst]]
    }
    set sum_x 0
    set sum_y 0
    foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
    }
    set x [expr {$sum_x / [llength $places]}]
    set y [expr {$sum_y / [llength $places]}]

    set best ""
    set first 1
    foreach choice [dict get $::functions $function] {
        lassign $choice kind pins ties
        if {![dict exists $::free $kind]} {
            set first 0
            continue
        }
        foreach candidate [dict get $::free $kind] {
            lassign $candidate inst site cx cy
            set penalty [expr {$strong ? ($first ? 0 : $::weak_cost) : ($first ? $::plain_cost : 0)}]
            set cost [expr {abs($cx - $x) + abs($cy - $y) + $penalty}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $choice $candidate]
            }
        }
        set first 0
    }
    if {$best eq ""} {
        error "functional: no free spare for $function ($purpose)"
    }
    lassign $best cost choice candidate
    lassign $choice kind pins ties
    lassign $candidate inst site cx cy
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $candidate]

    foreach pin $pins net $inputs {
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    foreach {pin level} $ties {
        set iterm [$inst findITerm $pin]
        set tie [[block] findNet spare_${site}_$level]
        if {[$iterm getNet] ne $tie} {
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $tie
            touch $tie
        }
    }
    set output [odb::dbNet_create [block] $name]
    [output_pin $inst] connect $output
    lappend ::new_nets $output
    lappend ::used_cells $inst
    note [format "spare %-16s %-5s as %-5s for %s" [$inst getName] $kind $function $purpose]
    return $output
}

# Nets in pairs of near drivers: the lowest left one first, with its
# nearest partner, and so on
proc pair_by_place {nets} {
    set left {}
    foreach net $nets {
        lappend left [list $net {*}[driver_place $net]]
    }
    set ordered {}
    while {[llength $left] > 1} {
        set left [lsort -integer -index 1 [lsort -integer -index 2 $left]]
        lassign [lindex $left 0] net x y
        set best 1
        set best_distance {}
        for {set index 1} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] other ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lappend ordered $net [lindex [lindex $left $best] 0]
        set left [lreplace [lreplace $left $best $best] 0 0]
    }
    foreach item $left {
        lappend ordered [lindex $item 0]
    }
    return $ordered
}

# Alternating NAND and NOR levels over the bits, pairing near drivers
# at every level, until three NAND outputs are left. Each is the
# inverse of the AND of a third of the bits.
proc thirds_tree {nets prefix purpose} {
    set inverted 0
    set level 0
    while {[llength $nets] > 3} {
        if {[llength $nets] % 2} {
            error "functional: [llength $nets] nets at level $level do not pair"
        }
        set function [expr {$inverted ? "nor2" : "nand2"}]
        set nets [pair_by_place $nets]
        set next {}
        for {set index 0} {$index < [llength $nets]} {incr index 2} {
            lappend next [gate $function [lrange $nets $index [expr {$index + 1}]] \
                ${prefix}_l${level}_[llength $next] "$purpose, level $level" {} [expr {$level >= 2}]]
        }
        set nets $next
        set inverted [expr {!$inverted}]
        incr level
    }
    if {[llength $nets] != 3 || !$inverted} {
        error "functional: the tree for $purpose does not end in three NAND outputs"
    }
    return [pair_by_place $nets]
}

# ------------------------------------------------------------------
# Saturating counters
# ------------------------------------------------------------------

# The patched RTL gives each counter a flag, set by the event that
# takes the count from 0xFFFFFE to 0xFFFFFF:
#   held      = flag AND count[23]
#   flag next = (event AND count == 0xFFFFFE) OR held
#   increment = event AND NOT held
# The flag is a spare flop near the counter. The event register's
# output keeps its other loads (interrupt, scan data), and the loads
# that build the counter's next value move to the increment net.
proc counter_flop {index} {
    foreach name [list "u_core.u_regs.counter\\\[$index\\\]\$_DFF_PP0_" "u_core.u_regs.counter\[$index\]\$_DFF_PP0_"] {
        set found [[block] findInst $name]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "functional: counter bit $index not found"
}

# Registers and macros that a load pin reaches through logic, by name
proc reached {start} {
    set ends {}
    set seen {}
    set front [list $start]
    while {[llength $front] > 0} {
        set next {}
        foreach iterm $front {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [string match RM_* [$master getName]]} {
                dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
                continue
            }
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $ends]
}

# The free spare flop nearest a place. A spare flop is free while its
# D input is on its site's tie.
proc take_flop {x y purpose} {
    set best ""
    foreach inst [[block] getInsts] {
        if {![regexp {^spare_flop_(\d+)_\d+$} [$inst getName] -> site]} {
            continue
        }
        if {[[$inst findITerm D] getNet] ne [[block] findNet spare_flop_${site}_low]} {
            continue
        }
        lassign [centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "functional: no free spare flop for $purpose"
    }
    set flop [lindex $best 1]
    lappend ::used_cells $flop
    note [format "spare %-16s flop  for %s" [$flop getName] $purpose]
    return $flop
}

foreach {counter index event} $saturating_counters {
    set first [expr {$index * 24}]
    set bits {}
    set names {}
    set sum_x 0
    set sum_y 0
    for {set bit 0} {$bit < 24} {incr bit} {
        set flop [counter_flop [expr {$first + $bit}]]
        lappend bits [[$flop findITerm Q] getNet]
        lappend names [$flop getName]
        lassign [centre $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    set reset_net [[[counter_flop $first] findITerm RESET_B] getNet]

    set event_flop [[block] findInst "u_core.u_regs.${event}\$_DFF_PP0_"]
    if {$event_flop eq "NULL"} {
        error "functional: event register $event not found"
    }
    set event_net [[$event_flop findITerm Q] getNet]

    # Loads whose logic reaches this counter's flops and nothing else
    set counter_loads {}
    foreach load [$event_net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] in {SCD}} {
            continue
        }
        set own 0
        set other 0
        foreach end [reached $load] {
            if {[regexp {/D$} $end] && [lsearch -exact $names [lindex [split $end /] 0]] >= 0} {
                incr own
            } else {
                incr other
            }
        }
        if {$own > 0 && $other > 0} {
            error "functional: [[$load getInst] getName] on $event feeds $counter and other logic"
        }
        if {$own > 0} {
            lappend counter_loads $load
        }
    }
    if {[llength $counter_loads] == 0} {
        error "functional: no load of $event builds $counter"
    }

    # The flag flop, with its D and reset taken off the site's ties
    set prefix eco_[string tolower $counter]
    set flag [take_flop [expr {$sum_x / 24}] [expr {$sum_y / 24}] "$counter saturation flag"]
    set flag_net [[$flag findITerm Q] getNet]
    foreach {pin net} [list RESET_B $reset_net] {
        set iterm [$flag findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
    }

    # held and the increment take the nearest plain gates first, since
    # they lie on the counter's own path
    set held_low [gate nand2 [list $flag_net [lindex $bits 23]] ${prefix}_held_n "$counter held, inverted" {} 1]

    # increment = event AND NOT held, in two plain gates beside the
    # loads that they drive
    set increment_low [gate nand2 [list $event_net $held_low] ${prefix}_increment_n \
        "$counter increment enable, inverted" $counter_loads 1]
    set increment [gate inv [list $increment_low] ${prefix}_increment \
        "$counter increment enable" $counter_loads 1]

    # count == 0xFFFFFE: three NAND outputs, each NOT (AND of 8 bits),
    # with bit 0 inverted
    set low_bit [gate inv [list [lindex $bits 0]] ${prefix}_bit0_n "$counter bit 0 inverted"]
    lassign [thirds_tree [list $low_bit {*}[lrange $bits 1 end]] ${prefix}_top "$counter at 0xFFFFFE"] \
        first_eight second_eight last_eight
    set sixteen [gate nor2 [list $first_eight $second_eight] ${prefix}_top_16 "$counter at 0xFFFFFE, 16 bits" {} 1]
    set event_low [gate inv [list $event_net] ${prefix}_event_n "$counter event inverted" {} 1]
    set last_and_event [gate nor2 [list $last_eight $event_low] ${prefix}_top_8_event "$counter at 0xFFFFFE, 8 bits and event" {} 1]
    set reaching [gate nand2 [list $sixteen $last_and_event] ${prefix}_reaching_n "$counter reaches 0xFFFFFF, inverted" {} 1]

    # The flag's next value
    set flag_next [gate nand2 [list $held_low $reaching] ${prefix}_flag_next "$counter flag next value" {} 1]
    set iterm [$flag findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $flag_next
    touch $flag_net

    foreach load $counter_loads {
        $load disconnect
        $load connect $increment
    }
    touch $event_net
    note "$counter: [llength $counter_loads] loads of $event moved to [$increment getName]"
}

# ------------------------------------------------------------------
# Revision number
# ------------------------------------------------------------------

# A bit changes by moving its net from its tie cell to the opposite
# tie beside it. The old tie is left driving nothing.
for {set bit 0} {$bit < 8} {incr bit} {
    set tie ""
    foreach inst [[block] getInsts] {
        if {[regexp [format {^u_core\.u_regs\.u_revision\.g_bit\\?\[%d\\?\]\.} $bit] [$inst getName]]} {
            set tie $inst
        }
    }
    if {$tie eq ""} {
        error "functional: revision bit $bit not found"
    }
    set spare_tie [[block] findInst revision_spare_$bit]
    set want [expr {($eco_version >> $bit) & 1}]
    set now_high [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
    set driver [expr {[[output_pin $tie] getNet] ne "NULL" ? $tie : $spare_tie}]
    set driving_high [expr {[[$driver getMaster] getName] eq "sg13g2_tiehi"}]
    if {$driving_high == $want} {
        continue
    }
    set other [expr {$driver eq $tie ? $spare_tie : $tie}]
    set net [[output_pin $driver] getNet]
    [output_pin $driver] disconnect
    [output_pin $other] connect $net
    touch $net
    lappend used_cells $other
    note [format "spare %-16s %-7s for VERSION bit %d, now %d" [$other getName] [[$other getMaster] getName] $bit $want]
}

# ------------------------------------------------------------------
# Routes of the changed nets
# ------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. Every other wire
# stays, and the router goes on from what is left.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_thread_count $route_threads

# Wire length of every net before the change, to find the nets that
# the router moves besides the changed ones
set lengths_before {}
foreach net [[block] getNets] {
    set wire [$net getWire]
    dict set lengths_before [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

set changed [concat $touched_nets $new_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Each chip pin lies on its pad's bond pin. Those nets stay special,
# so that the router leaves them as the finishing stage left them.
foreach bterm [[block] getBTerms] {
    [$bterm getNet] setSpecial
}

global_route -start_incremental
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $::env(BUILD_DIR)/functional_drc.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# A violation on a changed net takes the diode of the nearest site, or
# the net moves up a layer. No cell is added.
proc antenna_nets {} {
    set report $::env(BUILD_DIR)/functional_antenna.rpt
    check_antennas -report_file $report
    set nets {}
    set handle [open $report]
    set name ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> found]} {
            set name $found
        } elseif {[string match *VIOLATED* $line] && $name ne ""} {
            lappend nets $name
        }
    }
    close $handle
    return [lsort -unique $nets]
}

set diodes_used 0
foreach name [antenna_nets] {
    set net [[block] findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        set net [[block] findNet $name]
    }
    set best ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [centre [$iterm getInst]] x y
        foreach inst [[block] getInsts] {
            if {![regexp {^spare_\d+_diode$} [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
                continue
            }
            lassign [centre $inst] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst]
            }
        }
    }
    if {$best eq ""} {
        error "functional: no free diode for $name"
    }
    set diode [lindex $best 1]
    [$diode findITerm A] connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend used_cells $diode
    incr diodes_used
    note "spare [$diode getName] diode for $name"
}
if {$diodes_used > 0} {
    global_route -start_incremental
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $::env(BUILD_DIR)/functional_drc.rpt
    set left [antenna_nets]
    if {[llength $left] > 0} {
        error "functional: antenna violations left on $left"
    }
}

foreach bterm [[block] getBTerms] {
    [$bterm getNet] clearSpecial
}
foreach inst [[block] getInsts] {
    if {[regexp {^(spare_|revision_spare_|u_core\.u_regs\.u_revision\.)} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[block] getNets] {
    if {[regexp {^spare_(flop_)?\d+_(high|low)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

global_connect
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set old_length 0
set new_length 0
set moved_nets 0
foreach net [[block] getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set before [expr {[dict exists $lengths_before [$net getName]] ? [dict get $lengths_before [$net getName]] : 0}]
    if {$length != $before || [lsearch -exact $changed $net] >= 0} {
        incr old_length $before
        incr new_length $length
        if {[lsearch -exact $changed $net] < 0} {
            incr moved_nets
            puts $::record "moved by the router: [$net getName]"
        }
    }
}
note "cells used: [llength $used_cells] spares, [llength [instances_of *]] instances in all"
note "nets rerouted: [expr {[llength $changed] + $moved_nets}]: [llength $touched_nets] with changed pins, [llength $new_nets] new, $moved_nets moved by the router"
note [format "wire: %.1f um on the rerouted nets, %.1f um before, %.1f um added" \
    [microns $new_length] [microns $old_length] [microns [expr {$new_length - $old_length}]]]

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

# Worst slack through the new nets at both corners
set patched_pins {}
foreach net $new_nets {
    lappend patched_pins {*}[get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
}
foreach {check corner} {max slow min fast} {
    set paths [find_timing_paths -through $patched_pins -path_delay $check -corner $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : "none"}]
    note [format "worst %s slack through the patched nets at the %s corner: %s ns" \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner [expr {$slack eq "none" ? $slack : [format %.3f $slack]}]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
close $record
