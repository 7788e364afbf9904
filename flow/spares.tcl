# ------------------------------------------------------------------
# spares.tcl
# Spare gates and flops in the base layers
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/settings.tcl

load_stage $::env(BUILD_DIR)/4_global_place.odb

set_routing_layers -signal [join $signal_layers -]

proc box {xmin ymin xmax ymax} {
    return [list $xmin $ymin $xmax $ymax]
}

proc db_box {rect} {
    return [box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {point area} {
    lassign $point x y
    lassign $area x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "spares: no cell $name"
    }
    return $found
}

# ------------------------------------------------------------------
# Rows, macros and channels
# ------------------------------------------------------------------

set core [db_box [[block] getCoreArea]]
set notch [db_box [[lindex [[block] getBlockages] 0] getBBox]]
set halo [dbu $macro_halo]
set row_step [dbu $row_height]
set site_step [dbu $site_width]

set rows {}
set row_area 0
foreach row [[block] getRows] {
    set row_box [db_box [$row getBBox]]
    if {[overlaps $row_box $notch]} {
        error "spares: row [$row getName] reaches into the notch"
    }
    lappend rows [list {*}$row_box [$row getOrient]]
    set row_area [expr {$row_area + double([lindex $row_box 2] - [lindex $row_box 0]) * $row_step}]
}

set keepouts [list $notch]
foreach macro [instances_of RM_IHPSG13_*] {
    lassign [db_box [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [box [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# The calibration channel between the two delay macros is sized for
# their read registers alone, so it holds no spares.
set calibration [lsort -integer -index 1 [lmap macro [instances_of RM_IHPSG13_1P_64x64_*] { db_box [$macro getBBox] }]]
if {[llength $calibration] != 2} {
    error "spares: [llength $calibration] calibration macros, not 2"
}
lassign [lindex $calibration 0] cal_x0 cal_y0 cal_x1 low_top
lassign [lindex $calibration 1] high_x0 high_bottom
lappend keepouts [box $cal_x0 $low_top $cal_x1 $high_bottom]

# A bank channel lies between the two banks of a facing pair. Banks
# of one column closer than half a channel belong to two pairs.
set channels {}
set columns {}
foreach bank [instances_of RM_IHPSG13_2P_*] {
    lassign [db_box [$bank getBBox]] x0 y0 x1 y1
    dict lappend columns $x0 [list $y0 $y1 $x1]
}
dict for {x0 banks} $columns {
    set banks [lsort -integer -index 0 $banks]
    for {set index 1} {$index < [llength $banks]} {incr index} {
        lassign [lindex $banks [expr {$index - 1}]] low_y0 low_y1 x1
        lassign [lindex $banks $index] high_y0
        if {$high_y0 - $low_y1 > [dbu [expr {$bank_channel / 2}]]} {
            lappend channels [box $x0 [expr {$low_y1 + $halo}] $x1 [expr {$high_y0 - $halo}]]
        }
    }
}
if {[llength $channels] == 0} {
    error "spares: no bank channel found"
}

lassign $core core_x0 core_y0 core_x1 core_y1
set spine [box [expr {$core_x0 + [dbu $spine_west]}] $core_y0 [expr {$core_x0 + [dbu $spine_east]}] [expr {$core_y0 + [dbu $south_band_top]}]]
set east_strip_x [expr {[tcl::mathfunc::max {*}[lmap channel $channels { lindex $channel 2 }]] + $halo}]

proc region_of {point} {
    set index 0
    foreach channel [lsort -integer -index 1 [lsort -integer -index 0 $::channels]] {
        if {[inside $point $channel]} {
            return bank_channel_$index
        }
        incr index
    }
    if {[inside $point $::spine]} {
        return spine
    }
    lassign $point x y
    if {$y < [lindex $::spine 3]} {
        return [expr {$x >= $::east_strip_x ? "east_strip" : "south_band"}]
    }
    return [expr {$x >= [lindex $::notch 0] ? "east_strip" : "north"}]
}

# ------------------------------------------------------------------
# Legal spots
# ------------------------------------------------------------------

set taken {}

# The row of a point, or the nearest row segment that holds a cluster
# of this width, searched outwards by rows up to a distance.
proc find_spot {x y width reach} {
    set best {}
    set best_cost {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1 orient
        set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$dy > $reach || $x1 - $x0 < $width} {
            continue
        }
        set left [expr {$x - $width / 2}]
        set left [expr {max($x0, min($x1 - $width, $left))}]
        set left [expr {$x0 + (($left - $x0) / $::site_step) * $::site_step}]
        set spot [box $left $y0 [expr {$left + $width}] $y1]
        set cost [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$cost > $reach} {
            continue
        }
        set clear 1
        foreach other [concat $::taken $::keepouts] {
            if {[overlaps $spot $other]} {
                set clear 0
                break
            }
        }
        if {$clear && ($best_cost eq "" || $cost < $best_cost)} {
            set best [list {*}$spot $orient]
            set best_cost $cost
        }
    }
    return $best
}

# Cells of one cluster side by side from the spot's left edge
proc place_cluster {spot cells} {
    lassign $spot x0 y0 x1 y1 orient
    set x $x0
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    lappend ::taken [lrange $spot 0 3]
}

proc cluster_width {masters} {
    set width 0
    foreach name $masters {
        incr width [[master $name] getWidth]
    }
    return $width
}

proc tie_net {name driver pin} {
    set net [odb::dbNet_create [block] $name]
    [$driver findITerm $pin] connect $net
    return $net
}

# ------------------------------------------------------------------
# Crowded places
# ------------------------------------------------------------------

# A trial global route of the placed netlist names the crowded places.
# Sites outside the bank channels and the spine move out of them.
set crowded_file $::env(BUILD_DIR)/spares_crowded.rpt
check_routability -report_file $crowded_file
set crowded {}
set handle [open $crowded_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend crowded [box [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
}
close $handle
puts "spares: [llength $crowded] crowded places from the trial route"

# ------------------------------------------------------------------
# Gate sites
# ------------------------------------------------------------------

# The grid passes through the centre of every bank channel and of the
# spine, so a fix in a bank's M stage finds gates in its own channel.
# Its vertical pitch divides the distance between channel centres.
set centres_y [lsort -unique -integer [lmap channel $channels { expr {([lindex $channel 1] + [lindex $channel 3]) / 2} }]]
set pitch [dbu $spare_pitch]
set pitch_y $pitch
if {[llength $centres_y] > 1} {
    set span [expr {[lindex $centres_y end] - [lindex $centres_y 0]}]
    set pitch_y [expr {$span / max(1, round(double($span) / $pitch))}]
}
set pitch_x $pitch
set origin_x [expr {([lindex $spine 0] + [lindex $spine 2]) / 2}]
set origin_y [lindex $centres_y 0]

set grid_x {}
for {set x [expr {$origin_x - (($origin_x - $core_x0) / $pitch_x) * $pitch_x}]} {$x < $core_x1} {incr x $pitch_x} {
    lappend grid_x $x
}
set grid_y {}
for {set y [expr {$origin_y - (($origin_y - $core_y0) / $pitch_y) * $pitch_y}]} {$y < $core_y1} {incr y $pitch_y} {
    lappend grid_y $y
}

set site_masters [dict values $spare_gates]
lappend site_masters sg13g2_tiehi sg13g2_tielo sg13g2_antennanp
set site_width_dbu [cluster_width $site_masters]

# A grid point on a macro or the notch has no site. One off the rows
# slides to the nearest rows within a quarter pitch.
set report [open $::env(BUILD_DIR)/spare_sites.txt w]
set sites 0
set moved 0
set dropped 0
set site_area 0
foreach y $grid_y {
    foreach x $grid_x {
        set point [list $x $y]
        set blocked 0
        foreach keepout $keepouts {
            if {[inside $point $keepout]} {
                set blocked 1
            }
        }
        if {$blocked || ![inside $point $core]} {
            incr dropped
            continue
        }
        set region [region_of $point]
        set spot [find_spot $x $y $site_width_dbu [expr {$pitch / 4}]]
        if {$spot eq ""} {
            incr dropped
            continue
        }
        if {![string match bank_channel_* $region] && $region ne "spine"} {
            set hit 0
            foreach place $crowded {
                if {[overlaps [lrange $spot 0 3] $place]} {
                    set hit 1
                }
            }
            if {$hit} {
                set free_spot ""
                for {set step 1} {$step <= 12 && $free_spot eq ""} {incr step} {
                    foreach dy [list [expr {$step * $row_step}] [expr {-$step * $row_step}]] {
                        set candidate [find_spot $x [expr {$y + $dy}] $site_width_dbu [expr {$row_step / 2}]]
                        if {$candidate eq ""} {
                            continue
                        }
                        set still 0
                        foreach place $crowded {
                            if {[overlaps [lrange $candidate 0 3] $place]} {
                                set still 1
                            }
                        }
                        if {!$still} {
                            set free_spot $candidate
                            break
                        }
                    }
                }
                if {$free_spot ne ""} {
                    set spot $free_spot
                    incr moved
                }
            }
        }

        set cells {}
        dict for {kind name} $spare_gates {
            lappend cells [odb::dbInst_create [block] [master $name] spare_${sites}_$kind]
        }
        set tie_high [odb::dbInst_create [block] [master sg13g2_tiehi] spare_${sites}_tiehi]
        set tie_low [odb::dbInst_create [block] [master sg13g2_tielo] spare_${sites}_tielo]
        set diode [odb::dbInst_create [block] [master sg13g2_antennanp] spare_${sites}_diode]
        lappend cells $tie_high $tie_low $diode
        place_cluster $spot $cells

        # Inputs of the AND-like gates go high and the rest low, so
        # neither tie drives more than the fanout limit of eight.
        set high [tie_net spare_${sites}_high $tie_high L_HI]
        set low [tie_net spare_${sites}_low $tie_low L_LO]
        foreach gate [lrange $cells 0 end-3] {
            set net [expr {[regexp {nand2|o21ai|mux2} [$gate getName]] ? $high : $low}]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        foreach inst $cells {
            $inst setDoNotTouch 1
            set site_area [expr {$site_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1

        lassign $spot sx0 sy0 sx1 sy1
        puts $report [format "site %d x %.2f y %.2f region %s" $sites [microns [expr {($sx0 + $sx1) / 2}]] [microns [expr {($sy0 + $sy1) / 2}]] $region]
        incr sites
    }
}

# ------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------

# The net that clocks most scan flops is the core clock ahead of the
# tree, and the spares hang on it as sinks. They are not dont_touch,
# since such a flop would stop the tree builder.
set clock_sinks {}
foreach flop [instances_of sg13g2_sdfrbp*] {
    dict incr clock_sinks [[[$flop findITerm CLK] getNet] getName]
}
set core_clock [[block] findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_sinks] 0]]
set scan_enable [[[instance_named {^u_pad_scan_en$}] findITerm p2c] getNet]

# Each unit's flops split at their median x and y, and a flop site
# goes to the centre of each quarter.
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set flop_masters [lrepeat $spare_flops_per_site sg13g2_sdfrbp_1]
lappend flop_masters sg13g2_tiehi sg13g2_tielo
set flop_width [cluster_width $flop_masters]
set flop_sites 0
set flop_area 0
dict for {unit pattern} $spare_flop_units {
    set points {}
    foreach flop [instances_of sg13g2_sdfrbp*] {
        if {[string match $pattern [$flop getName]] && ![string match *g_bank* [$flop getName]]} {
            lassign [db_box [$flop getBBox]] x0 y0 x1 y1
            lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    if {[llength $points] < 4} {
        error "spares: unit $unit has [llength $points] flops"
    }
    set middle_x [median [lmap point $points { lindex $point 0 }]]
    set middle_y [median [lmap point $points { lindex $point 1 }]]
    set quarters {}
    foreach point $points {
        lassign $point x y
        dict lappend quarters [expr {($x >= $middle_x) + 2 * ($y >= $middle_y)}] $point
    }
    foreach quarter [lsort [dict keys $quarters]] {
        set members [dict get $quarters $quarter]
        set sum_x 0
        set sum_y 0
        foreach point $members {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set spot [find_spot $x $y $flop_width $pitch]
        if {$spot eq ""} {
            error "spares: no rows for a flop site of $unit near [microns $x] [microns $y]"
        }

        set name spare_flop_$flop_sites
        set cells {}
        for {set index 0} {$index < $spare_flops_per_site} {incr index} {
            lappend cells [odb::dbInst_create [block] [master sg13g2_sdfrbp_1] ${name}_$index]
        }
        set tie_high [odb::dbInst_create [block] [master sg13g2_tiehi] ${name}_tiehi]
        set tie_low [odb::dbInst_create [block] [master sg13g2_tielo] ${name}_tielo]
        place_cluster $spot [concat $cells [list $tie_high $tie_low]]
        set high [tie_net ${name}_high $tie_high L_HI]
        set low [tie_net ${name}_low $tie_low L_LO]
        foreach flop $cells {
            [$flop findITerm D] connect $low
            [$flop findITerm RESET_B] connect $high
            [$flop findITerm CLK] connect $core_clock
            [$flop findITerm SCE] connect $scan_enable
        }
        foreach inst [concat $cells [list $tie_high $tie_low]] {
            set flop_area [expr {$flop_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        }
        $tie_high setDoNotTouch 1
        $tie_low setDoNotTouch 1
        $high setDoNotTouch 1
        $low setDoNotTouch 1

        lassign $spot sx0 sy0 sx1 sy1
        puts $report [format "flop_site %d x %.2f y %.2f unit %s" $flop_sites [microns [expr {($sx0 + $sx1) / 2}]] [microns [expr {($sy0 + $sy1) / 2}]] $unit]
        incr flop_sites
    }
}
if {$flop_sites != 16} {
    error "spares: $flop_sites flop sites, not 16"
}

# ------------------------------------------------------------------
# Revision number
# ------------------------------------------------------------------

# Each revision tie gets the opposite tie beside it, both fixed, so that
# a metal change moves the bit's wire from one to the other.
set revision_area 0
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [instance_named [format {^u_core\.u_regs\.u_revision\.g_bit\\?\[%d\\?\]\.} $bit]]
    set opposite [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    lassign [db_box [$tie getBBox]] x0 y0 x1 y1
    set width [cluster_width [list [[$tie getMaster] getName] $opposite]]
    set spot [find_spot [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $width $pitch]
    if {$spot eq ""} {
        error "spares: no rows beside revision bit $bit"
    }
    set spare_tie [odb::dbInst_create [block] [master $opposite] revision_spare_$bit]
    place_cluster $spot [list $tie $spare_tie]
    $tie setDoNotTouch 1
    $spare_tie setDoNotTouch 1
    set revision_area [expr {$revision_area + [[master $opposite] getWidth] * double([[master $opposite] getHeight])}]
}
close $report

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set um2 [expr {double([[block] getDbUnitsPerMicron]) ** 2}]
puts [format "spares: rows of %.3f mm2, grid pitch %.1f x %.1f um" [expr {$row_area / $um2 / 1e6}] [microns $pitch_x] [microns $pitch_y]]
puts "spares: $sites gate sites, $dropped grid points on macros or off the rows, $moved moved out of crowded places"
puts "spares: $flop_sites flop sites with [expr {$flop_sites * $spare_flops_per_site}] flops"
puts [format "spares: area %.1f um2 in gate sites, %.1f um2 in flop sites, %.1f um2 of revision ties, %.4f mm2 in all" \
    [expr {$site_area / $um2}] [expr {$flop_area / $um2}] [expr {$revision_area / $um2}] \
    [expr {($site_area + $flop_area + $revision_area) / $um2 / 1e6}]]

global_connect
save_stage 4_spares
