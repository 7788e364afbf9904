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
