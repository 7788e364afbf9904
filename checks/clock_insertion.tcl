# ------------------------------------------------------------------
# clock_insertion.tcl
# Core clock insertion and SRAM clock lead
# ------------------------------------------------------------------

set timing_corners [list $::env(CHECK_CORNER)]
source flow/platform.tcl

set insertion_limit 3.5
set lead_low        0.25
set lead_high       0.75

read_db $::env(CHECK_DB)
join_pad_ring_supplies
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::platform/IHP_rcx_patterns.rules

# ------------------------------------------------------------------
# Arrivals from the clk port, pad and derates included
# ------------------------------------------------------------------

proc core_clock_arrivals {pattern} {
    set arrivals {}
    foreach pin [get_pins -hierarchical $pattern] {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {$clocks eq "core_clk"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

set registers [core_clock_arrivals */CLK]
set srams     [core_clock_arrivals *u_sram/*_CLK]
if {[llength $registers] == 0 || [llength $srams] == 0} {
    puts "clock_insertion: FAIL, no core clock pins found"
    exit 1
}

set register_max  [tcl::mathfunc::max {*}$registers]
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set leads [lmap arrival $srams { expr {$register_mean - $arrival} }]
set lead_min [tcl::mathfunc::min {*}$leads]
set lead_max [tcl::mathfunc::max {*}$leads]

set corner $::env(CHECK_CORNER)
puts [format "clock_insertion: %s, %d registers, insertion max %.3f ns, mean %.3f ns, limit %.1f ns" \
    $corner [llength $registers] $register_max $register_mean $insertion_limit]
puts [format "clock_insertion: %s, %d SRAM clock pins, lead %.3f to %.3f ns ahead of the mean" \
    $corner [llength $srams] $lead_min $lead_max]

# ------------------------------------------------------------------
# Skew by branch, behind a clock gate or free
# ------------------------------------------------------------------

# A register is on a gated branch where a clock gate lies between it
# and the pad, through the tree's buffers and inverters.
proc clock_gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            return [$driver getName]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set branch_arrivals [dict create free {} gated {}]
set gate_arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq "" || [lmap clock [get_property $pin clocks] { get_name $clock }] ne "core_clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set gate [clock_gate_above $inst]
    if {$gate eq ""} {
        dict lappend branch_arrivals free $arrival
    } else {
        dict lappend branch_arrivals gated $arrival
        dict lappend gate_arrivals $gate $arrival
    }
}

foreach branch {free gated} {
    set values [dict get $branch_arrivals $branch]
    if {[llength $values] == 0} {
        puts [format "clock_insertion: %s, %s branches, no registers" $::env(CHECK_CORNER) $branch]
        continue
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock_insertion: %s, %s branches, %d registers, arrival %.3f to %.3f ns, skew %.3f ns" \
        $::env(CHECK_CORNER) $branch [llength $values] $low $high [expr {$high - $low}]]
}
if {[dict size $gate_arrivals] > 0} {
    set worst_gate ""
    set worst_skew -1.0
    dict for {gate values} $gate_arrivals {
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$skew > $worst_skew} {
            set worst_skew $skew
            set worst_gate $gate
        }
    }
    set free  [dict get $branch_arrivals free]
    set gated [dict get $branch_arrivals gated]
    set free_mean  [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
    puts [format "clock_insertion: %s, %d gates, worst skew under one gate %.3f ns (%s), gated mean %.3f ns against free mean %.3f ns" \
        $::env(CHECK_CORNER) [dict size $gate_arrivals] $worst_skew $worst_gate $gated_mean $free_mean]
}

# ------------------------------------------------------------------
# Output link at the pads
# ------------------------------------------------------------------

# The link budget counts from the out_clk port, so the data's change
# after the forwarded edge is reported for both edges of the data.
set forwarded [get_property [get_ports out_clk] arrival_max_rise]
set changes {}
foreach port [get_ports {out_data[*] out_frame}] {
    foreach edge {rise fall} {
        lappend changes [expr {[get_property $port arrival_min_$edge] - $forwarded}]
        lappend changes [expr {[get_property $port arrival_max_$edge] - $forwarded}]
    }
}
puts [format "clock_insertion: %s, out_clk at its port %.3f ns, link data changes %.3f to %.3f ns after it" \
    $corner $forwarded [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes]]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set failures {}
if {$register_max > $insertion_limit} {
    lappend failures "insertion [format %.3f $register_max] ns over $insertion_limit ns"
}
if {$corner eq "slow" && ($lead_min < $lead_low || $lead_max > $lead_high)} {
    lappend failures "SRAM lead outside $lead_low to $lead_high ns"
}
if {[llength $failures] > 0} {
    puts "clock_insertion: $corner FAIL, [join $failures {, }]"
    exit 1
}
puts "clock_insertion: $corner PASS"
