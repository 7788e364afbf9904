# ------------------------------------------------------------------
# ir_straps.tcl
# Wider top straps and via arrays over the drop peaks
# ------------------------------------------------------------------

# Sourced into a session that holds the routed block, which can also be
# the drop solver's own session for a trial. Only TopMetal1, TopMetal2
# and TopVia2 change, so no signal wire is touched.

set eco_block [ord::get_db_block]
set eco_tech  [ord::get_db_tech]
set eco_units [$eco_block getDbUnitsPerMicron]
set eco_nets  {VDD VSS}

proc eco_dbu {value} { return [expr {round($value * $::eco_units)}] }
proc eco_um {value} { return [format %.2f [expr {$value / double($::eco_units)}]] }

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

# Kit rules of the layers and cuts (technology LEF and the kit's deck)
set layer_rules {
    TopMetal1 {direction vertical   spacing 1.64 wide_spacing 1.64}
    TopMetal2 {direction horizontal spacing 2.00 wide_spacing 5.00}
}
set cut_size      0.90
set cut_spacing   1.06
set cut_enclosure 0.55

# Straps of one net and the next lie 37.8 um apart, 18.9 um in the
# denser bands. A strap widens to the first width whose neighbour
# distance it reaches, which keeps each layer under half full.
set strap_widths {37.0 12.0 18.0 8.0}

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

set core [$eco_block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set notch_box {}
foreach blockage [$eco_block getBlockages] {
    set box [$blockage getBBox]
    set notch_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$notch_box eq ""} {
    error "ir_straps: no notch blockage in the block"
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

# The part of a box in the L, out to the core ring, that keeps the
# margin from the notch. Of the two ways to clear the notch, shortening
# the strap or narrowing it, the one that keeps more metal is taken.
proc clip_to_core {box reach margin} {
    lassign $::core_box cx0 cy0 cx1 cy1
    set reach [eco_dbu $reach]
    set box [overlap $box [list [expr {$cx0 - $reach}] [expr {$cy0 - $reach}] [expr {$cx1 + $reach}] [expr {$cy1 + $reach}]]]
    if {$box eq ""} {
        return {}
    }
    lassign $box x0 y0 x1 y1
    lassign $::notch_box nx0 ny0 nx1 ny1
    set margin [eco_dbu $margin]
    set west  [expr {$nx0 - $margin}]
    set south [expr {$ny0 - $margin}]
    if {$x1 <= $west || $y1 <= $south} {
        return $box
    }
    set best {}
    foreach candidate [list [list $x0 $y0 [expr {min($x1, $west)}] $y1] [list $x0 $y0 $x1 [expr {min($y1, $south)}]]] {
        lassign $candidate cx0 cy0 cx1 cy1
        if {$cx1 > $cx0 && $cy1 > $cy0 && ($best eq "" || [area $candidate] > [area $best])} {
            set best $candidate
        }
    }
    return $best
}

# Metal of a layer: {net box} of every special wire, via and pin
proc layer_shapes {layer} {
    set shapes {}
    foreach net [$::eco_block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    if {[[$sbox getTechLayer] getName] eq $layer} {
                        lappend shapes [list [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
                    }
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] via_x via_y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer} {
                        lappend shapes [list [$net getName] [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]]
                    }
                }
            }
        }
    }
    foreach bterm [$::eco_block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                    lappend shapes [list [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }
    return $shapes
}

# Metal within the kit's spacing of a box: every other net's, and the
# box's own net where it does not touch, since TM2.b also holds a gap
# or notch between two shapes of one net to the spacing.
proc clashes {box net_name layer shapes} {
    lassign $box x0 y0 x1 y1
    set need [dict get $::layer_rules $layer spacing]
    if {min($x1 - $x0, $y1 - $y0) > [eco_dbu [dict get $::layer_rules $layer wide_spacing]]} {
        set need [dict get $::layer_rules $layer wide_spacing]
    }
    set need [eco_dbu $need]
    set found {}
    foreach shape $shapes {
        lassign $shape other_net other_box
        set distance [gap $box $other_box]
        if {$distance < $need && ($other_net ne $net_name || $distance > 0)} {
            lappend found $shape
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Existing grid
# ------------------------------------------------------------------

# straps(NET,LAYER), rings(NET,LAYER) and vias(NET), the TopVia2 cuts:
# {box sbox} each
foreach net_name $eco_nets {
    foreach layer {TopMetal1 TopMetal2} {
        set straps($net_name,$layer) {}
        set rings($net_name,$layer) {}
    }
    set vias($net_name) {}
    foreach swire [[$eco_block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                    lappend vias($net_name) [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $sbox]
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {![info exists straps($net_name,$layer)]} {
                continue
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            switch [$sbox getWireShapeType] {
                STRIPE { lappend straps($net_name,$layer) [list $box $sbox] }
                RING   { lappend rings($net_name,$layer) [list $box $sbox] }
            }
        }
    }
}

proc is_long {box layer} {
    lassign $box x0 y0 x1 y1
    if {[dict get $::layer_rules $layer direction] eq "vertical"} {
        return [expr {$y1 - $y0 > 10 * ($x1 - $x0)}]
    }
    return [expr {$x1 - $x0 > 10 * ($y1 - $y0)}]
}

# Centre across the strap, and the distance to the nearest other strap
proc strap_centre {box layer} {
    lassign $box x0 y0 x1 y1
    if {[dict get $::layer_rules $layer direction] eq "vertical"} {
        return [expr {($x0 + $x1) / 2.0}]
    }
    return [expr {($y0 + $y1) / 2.0}]
}

proc neighbour_distance {box layer} {
    set centre [strap_centre $box $layer]
    set nearest ""
    foreach net_name $::eco_nets {
        foreach strap $::straps($net_name,$layer) {
            set other [lindex $strap 0]
            if {$other eq $box || ![is_long $other $layer] || [overlap_along $box $other $layer] eq ""} {
                continue
            }
            set distance [expr {abs([strap_centre $other $layer] - $centre)}]
            if {$distance > 0 && ($nearest eq "" || $distance < $nearest)} {
                set nearest $distance
            }
        }
    }
    return $nearest
}

# Whether two straps on a layer run side by side for any length
proc overlap_along {a b layer} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {[dict get $::layer_rules $layer direction] eq "vertical"} {
        return [expr {min($ay1, $by1) > max($ay0, $by0) ? 1 : ""}]
    }
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) ? 1 : ""}]
}

# ------------------------------------------------------------------
# Wider straps
# ------------------------------------------------------------------

foreach net_name $eco_nets {
    set eco_wire($net_name) [odb::dbSWire_create [$eco_block findNet $net_name] ROUTED]
    foreach layer {TopMetal1 TopMetal2} {
        set added($net_name,$layer) {}
    }
}

proc strap_width {distance} {
    foreach {reach width} $::strap_widths {
        if {$distance >= $reach} {
            return $width
        }
    }
    return ""
}

# Each strap that crosses a region, and no region before it, gets a
# wider copy along its whole run, from the core ring to the ring or the
# notch, since the drop at a spot builds up along the straps that feed
# it. Where the copy would come too near other metal by the ring, it
# stops at the core's edge. Returns the count of straps widened.
proc widen_straps {name region layers} {
    set count 0
    set region [lmap value $region {eco_dbu $value}]
    foreach layer $layers {
        set shapes [layer_shapes $layer]
        set vertical [expr {[dict get $::layer_rules $layer direction] eq "vertical"}]
        foreach net_name $::eco_nets {
            foreach strap $::straps($net_name,$layer) {
                set box [lindex $strap 0]
                if {![is_long $box $layer] || [overlap $box $region] eq "" || [info exists ::widened_straps($box)]} {
                    continue
                }
                set ::widened_straps($box) $name
                set distance [neighbour_distance $box $layer]
                set width [strap_width [expr {$distance / double($::eco_units)}]]
                if {$width eq ""} {
                    continue
                }
                set half [eco_dbu [expr {$width / 2.0}]]
                set centre [expr {round([strap_centre $box $layer])}]
                lassign $box x0 y0 x1 y1
                if {$vertical} {
                    set wide [list [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1]
                } else {
                    set wide [list $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]]
                }
                set placed ""
                foreach reach {45.0 0.0} {
                    set candidate [clip_to_core $wide $reach 4.2]
                    if {$candidate ne "" && [clashes $candidate $net_name $layer $shapes] eq ""} {
                        set placed $candidate
                        break
                    }
                }
                if {$placed eq ""} {
                    puts "ir_straps: $name: $net_name $layer strap at [eco_um $centre] um left as it is, other metal too near"
                    continue
                }
                odb::dbSBox_create $::eco_wire($net_name) [$::eco_tech findLayer $layer] {*}$placed STRIPE
                lappend ::added($net_name,$layer) [list $placed $name $box]
                incr count
            }
        }
    }
    return $count
}

# ------------------------------------------------------------------
# Via arrays
# ------------------------------------------------------------------

set via_rule ""
foreach rule [$eco_tech getViaGenerateRules] {
    if {[$rule getName] eq "viagen67"} {
        set via_rule $rule
    }
}

proc cut_count {length} {
    set room [expr {$length / double($::eco_units) - 2 * $::cut_enclosure - $::cut_size}]
    return [expr {$room < 0 ? 0 : int(floor($room / ($::cut_size + $::cut_spacing) + 1e-6)) + 1}]
}

proc array_via {rows columns} {
    set name "eco_tv2_${rows}x${columns}"
    set via [$::eco_block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $::eco_block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$::eco_tech findLayer TopMetal1]
    $params setCutLayer [$::eco_tech findLayer TopVia2]
    $params setTopLayer [$::eco_tech findLayer TopMetal2]
    $params setXCutSize [eco_dbu $::cut_size]
    $params setYCutSize [eco_dbu $::cut_size]
    $params setXCutSpacing [eco_dbu $::cut_spacing]
    $params setYCutSpacing [eco_dbu $::cut_spacing]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
        $params set$side [eco_dbu $::cut_enclosure]
    }
    $via setViaParams $params
    if {$::via_rule ne ""} {
        $via setViaGenerateRule $::via_rule
    }
    return $via
}

# Every crossing of a net's TopMetal1 and TopMetal2 that a wider strap
# enlarged gets an array over the whole crossing. The single cut that
# pdngen placed there goes, since the array's cuts would lie within
# its spacing. Returns the counts of arrays and cuts.
proc stitch_crossings {net_name} {
    # Each strap with its wider copies, under the strap's own box
    foreach layer {TopMetal1 TopMetal2} {
        set shapes($layer) [dict create]
        foreach strap [concat $::straps($net_name,$layer) $::rings($net_name,$layer)] {
            set box [lindex $strap 0]
            dict lappend shapes($layer) $box [list $box 0]
        }
        foreach entry $::added($net_name,$layer) {
            lassign $entry box name parent
            dict lappend shapes($layer) $parent [list $box 1]
        }
    }

    set arrays 0
    set cuts 0
    dict for {upright upright_shapes} $shapes(TopMetal1) {
        dict for {level level_shapes} $shapes(TopMetal2) {
            if {[overlap $upright $level] eq ""} {
                continue
            }
            # The largest overlap of the two straps' shapes
            set best ""
            set is_new 0
            foreach first $upright_shapes {
                foreach second $level_shapes {
                    set cross [overlap [lindex $first 0] [lindex $second 0]]
                    if {$cross eq ""} {
                        continue
                    }
                    if {$best eq "" || [area $cross] > [area $best]} {
                        set best $cross
                    }
                    if {[lindex $first 1] || [lindex $second 1]} {
                        set is_new 1
                    }
                }
            }
            if {!$is_new} {
                continue
            }
            lassign $best x0 y0 x1 y1
            set columns [cut_count [expr {$x1 - $x0}]]
            set rows    [cut_count [expr {$y1 - $y0}]]
            if {$rows * $columns <= 1} {
                continue
            }
            set kept {}
            foreach via $::vias($net_name) {
                lassign $via via_box sbox
                if {[overlap $via_box $best] ne ""} {
                    odb::dbSBox_destroy $sbox
                } else {
                    lappend kept $via
                }
            }
            set ::vias($net_name) $kept
            odb::dbSBox_create $::eco_wire($net_name) [array_via $rows $columns] \
                [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
            incr arrays
            incr cuts [expr {$rows * $columns}]
        }
    }
    return [list $arrays $cuts]
}

# ------------------------------------------------------------------
# Clearance check
# ------------------------------------------------------------------

# Every added strap keeps the kit's spacing to all other metal of its
# layer, and the margin to the notch. Returns the count of faults.
proc check_clearance {} {
    set faults 0
    foreach layer {TopMetal1 TopMetal2} {
        set shapes [layer_shapes $layer]
        foreach net_name $::eco_nets {
            foreach entry $::added($net_name,$layer) {
                set box [lindex $entry 0]
                foreach shape [clashes $box $net_name $layer $shapes] {
                    puts "ir_straps: $net_name $layer ([lmap v $box {eco_um $v}]) too near [lindex $shape 0] ([lmap v [lindex $shape 1] {eco_um $v}])"
                    incr faults
                }
                if {[gap $box $::notch_box] < [eco_dbu 4.2] - 1} {
                    puts "ir_straps: $net_name $layer ([lmap v $box {eco_um $v}]) within 4.2 um of the notch"
                    incr faults
                }
            }
        }
    }
    return $faults
}
