# ------------------------------------------------------------------
# cts.tcl
# Clock trees, early SRAM clocks, repair at both corners
# ------------------------------------------------------------------

set timing_corners {slow fast}
source flow/platform.tcl
source flow/settings.tcl

load_stage $::env(BUILD_DIR)/6_detail_place.odb

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

set clock_pad_net [[[instance_named {^u_pad_clk$}] findITerm p2c] getNet]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The macros' clock and BIST clock pins leave the core clock net, so
# that the tree is balanced over the registers alone. Each macro is
# hung on an earlier level of that tree below.
set sram_clock_pins {}
foreach sram [instances_of RM_IHPSG13_*] {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq $clock_pad_net} {
            $iterm disconnect
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} {
        error "cts: [$sram getName] has no clock pin on the core clock"
    }
    dict set sram_clock_pins $sram $pins
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too. Without
# non-default rules, since timing repair behind a tree built with
# them stopped on ODB-0445. A clock gate whose registers spread is
# copied, so that each copy drives the registers of one region.
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew \
    -clone_clock_gates \
    -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Early SRAM clocks
# ------------------------------------------------------------------

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Tree nets of the core clock, each with its driver pin, place and
# whether a clock gate lies above it. The walk passes through the gates,
# so the registers behind them count in the mean latency, but only free
# nets may feed an SRAM clock.
set tree_nets {}
set front [list [list $clock_pad_net 0]]
while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
        lassign $entry net gated
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
                set below $gated
            } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
                set below 1
            } else {
                continue
            }
            lassign [$output getAvgXY] found x y
            set driver_pin "[$inst getName]/[[$output getMTerm] getName]"
            lappend tree_nets [list [$output getNet] $driver_pin $x $y $below $master]
            lappend next [list [$output getNet] $below]
        }
    }
    set front $next
}

set latency_sum 0.0
set latency_count 0
foreach inst [[block] getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact -index 0 $tree_nets $clock_net] < 0} {
        continue
    }
    set latency_sum [expr {$latency_sum + [arrival "[$inst getName]/CLK"]}]
    incr latency_count
}
set register_latency [expr {$latency_sum / $latency_count}]
puts [format "cts: core clock, %d registers, mean latency %.3f ns" $latency_count $register_latency]

# Each macro gets a buffer of its own at its clock pins, driven from
# the tree net whose arrival is nearest the aim, with each um of wire
# to that net priced in. Nets that already drive eight pins are passed
# over, so the fanout limit holds, and so are nets of the smallest
# buffers, which the gates' light loads leave at some leaves of the
# tree and which the SRAM buffer and its wire would slow.
set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set aim [expr {$register_latency - $sram_clock_lead - $sram_buffer_delay}]
foreach {sram pins} $sram_clock_pins {
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr pin_x $x
        incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $pins]}]
    set pin_y [expr {$pin_y / [llength $pins]}]

    set best ""
    foreach tree_net $tree_nets {
        lassign $tree_net net driver_pin x y gated master
        if {$gated || [llength [$net getITerms]] > $cts_cluster_size || [regexp {_[12]$} $master]} {
            continue
        }
        set reach [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set cost [expr {abs([arrival $driver_pin] - $aim) + $reach * $sram_reach_cost}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $driver_pin]
        }
    }
    lassign $best cost source driver_pin

    set name "sram_clock_[lsearch -exact [dict keys $sram_clock_pins] $sram]"
    set buffer [odb::dbInst_create [block] $sram_clock_master $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
}

# ------------------------------------------------------------------
# Read buffers
# ------------------------------------------------------------------

# An SRAM's read leaves well under a nanosecond for the wire into its
# register. The repair put a buf_1 at the pin for the pin's small load
# limit, and that buffer then drove 0.19 pF in 0.9 ns. An output whose
# loads lie farther than the reach from its pin gets a stronger buffer
# there, kept from resizing, and so does an output whose read keeps
# less than the setup margin and the routing reserve. Other outputs are
# driven by the macro itself.
set read_buffer_master [[ord::get_db] findMaster $sram_read_buffer]
set read_buffers 0
set read_direct 0
foreach sram [instances_of RM_IHPSG13_*] {
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set loads {}
        set farthest 0.0
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
                lassign [$load getAvgXY] found load_x load_y
                set farthest [expr {max($farthest, [microns [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set slack [get_property [get_pins -of_objects [get_nets $net] -filter direction==output] slack_max]
        if {$farthest <= $sram_read_reach && $slack >= $setup_margin + $sram_read_reserve} {
            incr read_direct
            continue
        }
        set name sram_read_$read_buffers
        set buffer [odb::dbInst_create [block] $read_buffer_master $name]
        set buffered [odb::dbNet_create [block] ${name}_net]
        foreach load $loads {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr read_buffers
    }
}
puts "cts: $read_direct SRAM outputs near their loads with slack to spare, driven by the macro"
puts "cts: $read_buffers read buffers at SRAM outputs"

# ------------------------------------------------------------------
# Timing after the tree
# ------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach {sram pins} $sram_clock_pins {
    set pin "[$sram getName]/[[[lindex $pins 0] getMTerm] getName]"
    puts [format "cts: %s clock %.3f ns, %.3f ns ahead of the registers" \
        [$sram getName] [arrival $pin] [expr {$register_latency - [arrival $pin]}]]
}
report_clock_latency
report_clock_skew

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_latency
foreach corner $timing_corners {
    puts "cts: corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end

save_stage 7_cts
