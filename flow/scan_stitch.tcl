# ------------------------------------------------------------------
# scan_stitch.tcl
# Eight balanced scan chains, stitched by location
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/settings.tcl

load_stage $::env(BUILD_DIR)/4_spares.odb

proc pad_net {pad pin} {
    return [[[instance_named "^u_pad_${pad}\$"] findITerm $pin] getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net on an output pin, made where the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------

# Chains take horizontal bands of equal flop count, bottom band first,
# so chain i runs from in_data[i] on the west edge to out_data[i] on
# the east edge. Inside a band the order snakes through columns from
# west to east.
set flops {}
set spare_flops {}
foreach inst [instances_of sg13g2_sdfrbp*] {
    lassign [center $inst] x y
    if {[string match spare_flop_* [$inst getName]]} {
        lappend spare_flops [list $inst $x $y]
    } else {
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set stripe [dbu $scan_stripe]

# The spare flops are dealt out apart from the bands, lowest first, so
# that every chain holds the same number of them.
set spare_flops [lsort -integer -index 2 $spare_flops]
set spares_per_chain [expr {[llength $spare_flops] / $scan_chains}]
if {$spares_per_chain * $scan_chains != [llength $spare_flops]} {
    error "scan_stitch: [llength $spare_flops] spare flops do not share out over $scan_chains chains"
}

# The divider's Q is a clock and, in its chain, scan data. A flop on
# the divided clock right after it captures on an edge that the same Q
# launches, a hold race that no buffer on a clock net can mend, so the
# divider moves past such flops.
set divider [instance_named {divide_state}]
set divided {}
set divided_net [[[instance_named {u_mux_out_clk}] findITerm X] getNet]
foreach iterm [$divided_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set divided [[$iterm getInst] getName] 1
    }
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set first_spare [expr {$chain * $spares_per_chain}]
    lappend band {*}[lrange $spare_flops $first_spare [expr {$first_spare + $spares_per_chain - 1}]]
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set column [expr {$x / $stripe}]
        set rise [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $inst $column $rise]
    }
    set ordered [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $flop 0 }]

    # A chain never ends on a synchronizer stage, so the captured value
    # on scan_out never depends on a first stage that may go metastable.
    set last [expr {[llength $ordered] - 1}]
    for {set end $last} {$end >= 0} {incr end -1} {
        if {![regexp -nocase {sync} [[lindex $ordered $end] getName]]} {
            break
        }
    }
    if {$end < $last} {
        set keeper [lindex $ordered $end]
        set ordered [lreplace $ordered $end $end]
        lappend ordered $keeper
    }

    set at [lsearch -exact $ordered $divider]
    while {$at >= 0 && $at < [llength $ordered] - 1
           && [dict exists $divided [[lindex $ordered [expr {$at + 1}]] getName]]} {
        set ordered [lreplace $ordered $at [expr {$at + 1}] [lindex $ordered [expr {$at + 1}]] $divider]
        incr at
        puts "scan_stitch: divider moved past [[lindex $ordered [expr {$at - 1}]] getName]"
    }
    lappend chains $ordered
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

set test_mode [pad_net test_mode p2c]
set test_mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set report [open $::env(BUILD_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set ordered [lindex $chains $chain]

    set previous [pad_net in_data_$chain p2c]
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }

    # The last flop reaches out_data[i] through a test mux in front of
    # the pad, where the RTL's tied-low scan output was optimized away.
    set pad_input [[instance_named "^u_pad_out_data_${chain}\$"] findITerm c2p]
    set functional [$pad_input getNet]
    set mux [odb::dbInst_create [block] $test_mux_master scan_out_mux_$chain]
    set to_pad [odb::dbNet_create [block] scan_out_$chain]
    $pad_input disconnect
    $pad_input connect $to_pad
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $to_pad
    lassign [center [lindex $ordered end]] x y
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED

    puts $report "chain $chain length [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
    set spares_in_chain [llength [lsearch -all -glob [lmap inst $ordered { $inst getName }] spare_flop_*]]
    puts "scan_stitch: chain $chain, [llength $ordered] flops, $spares_in_chain of them spares"
}
close $report

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# scan_en reaches about 11,000 pins. Each level takes groups of up to
# eight neighbours, in bands as tall as a group is wide, and drives
# each group from a buffer at its centre, until eight drivers are left
# for the pad. The repair would otherwise chain buffers across the die.
proc group_by_place {pins fanout} {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max(1, int(sqrt(double($width) * $height * $fanout / [llength $pins])))}]
    set keyed {}
    foreach pin $pins {
        lassign $pin object x y
        set row [expr {$y / $band}]
        lappend keyed [list $object $x $y $row [expr {$row % 2 == 0 ? $x : -$x}]]
    }
    set ordered [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]
    set groups {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        lappend groups [lrange $ordered $first [expr {$first + $fanout - 1}]]
    }
    return $groups
}

set enable_net [pad_net scan_en p2c]
set tree_fanout 8
set sinks {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
}

set level 0
set buffers 0
while {[llength $sinks] > $tree_fanout} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set drivers {}
    foreach group [group_by_place $sinks $tree_fanout] {
        set name "scan_enable_tree_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create [block] $master $name]
        set net [odb::dbNet_create [block] ${name}_net]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink object x y
            if {[string match "*dbInst*" $object]} {
                set object [$object findITerm A]
            }
            $object disconnect
            $object connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list $buffer $x $y]
        incr buffers
    }
    set sinks $drivers
    incr level
}

# On the 150 MHz layout the last drivers lay over a millimetre from the
# pad, and the pad's own output reached a 1.28 ns slew against 1.2 ns.
# A root buffer at the core edge next to the pad takes that wire there.
if {[info exists scan_enable_root_buffer] && $scan_enable_root_buffer} {
    set root [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] scan_enable_root]
    set root_net [odb::dbNet_create [block] scan_enable_root_net]
    [$root findITerm X] connect $root_net
    foreach driver $sinks {
        [[lindex $driver 0] findITerm A] connect $root_net
    }
    set sinks [list [list $root]]
    lassign [[[instance_named {^u_pad_scan_en$}] findITerm p2c] getAvgXY] found pad_x pad_y
    set core [[block] getCoreArea]
    set root_x [expr {max($pad_x, [$core xMin] + 10000)}]
    $root setLocation $root_x $pad_y
    $root setPlacementStatus PLACED
    incr buffers
}

foreach driver $sinks {
    [[lindex $driver 0] findITerm A] connect $enable_net
}
puts "scan_stitch: scan enable tree of $buffers buffers in $level levels"

global_connect
save_stage 5_scan_stitch
