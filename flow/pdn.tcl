# ------------------------------------------------------------------
# pdn.tcl
# Core ring, top-metal grid and SRAM straps
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/settings.tcl

load_stage $::env(BUILD_DIR)/2_scan_swap.odb

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width  [expr {[microns [$core xMax]] - $core_x0}]
set core_height [expr {[microns [$core yMax]] - $core_y0}]

# The notch corner, as the floorplan cut the rows
set notch [lindex [[block] getBlockages] 0]
set notch_x [expr {[microns [[$notch getBBox] xMin]] - $core_x0}]
set notch_y [expr {[microns [[$notch getBBox] yMin]] - $core_y0}]

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# The ring takes the core-side pins of the five VDD and five VSS pads,
# the only pads with supply pins that face the core.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

set top1_offset 13.6
set top2_offset 13.6
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset $top1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
    -offset $top2_offset -extend_to_core_ring

# ------------------------------------------------------------------
# Denser straps
# ------------------------------------------------------------------

# Extra strap pairs fall midway between the regular ones, over the
# bank channels (the virus load peaks in their read-modify-write
# logic) and along the notch's inside corner, which is fed from two
# sides only.
proc dense_straps {layer width pitch offset from to} {
    set shift [expr {$offset + $pitch * $::dense_pitch_share}]
    set first [expr {$shift + $pitch * ceil(($from - $shift) / $pitch)}]
    set count [expr {int(floor(($to - $first) / $pitch)) + 1}]
    if {$count < 1} {
        return
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
        -offset [format %.2f $first] -number_of_straps $count -extend_to_core_ring
}

set bank_height [microns [[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight]]
set pair_height [expr {2 * $bank_height + $bank_channel}]
set pair_high   [expr {$south_band_top - $macro_halo - $pair_height}]
foreach pair_low [list $macro_halo $pair_high] {
    set channel_low [expr {$pair_low + $bank_height}]
    dense_straps TopMetal2 $top2_width $top2_pitch $top2_offset $channel_low [expr {$channel_low + $bank_channel}]
}

dense_straps TopMetal1 $top1_width $top1_pitch $top1_offset [expr {$notch_x - $corner_reach}] $notch_x
dense_straps TopMetal2 $top2_width $top2_pitch $top2_offset [expr {$notch_y - $corner_reach}] $notch_y

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------

# The macros' supply pins run upright on Metal4. Metal5 straps cross
# them and reach the TopMetal1 straps above.
# The grid halo stops 2 um short of the placement halo. With the full
# halo, the Metal1 rail of the row next to a macro lost every via stack
# along the macro's width (907 um without a stack below cal_lo).
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo [expr {$macro_halo - 2.0}]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

# Sign-off feeds each supply at the ring, in front of its pads: the
# ten core supply pads are the only feeds of the grid.
set feeds [open $::env(BUILD_DIR)/power_sources.toml w]
foreach {net_name pattern} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set points {}
    foreach pad [instances_of $pattern] {
        set box [$pad getBBox]
        set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
        # West and east pads face an upright ring side.
        set upright [expr {[$box dx] > [$box dy]}]
        set layer [expr {$upright ? "TopMetal1" : "TopMetal2"}]
        set best ""
        foreach swire [[[block] findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                    continue
                }
                set long [expr {$upright ? [$wire getDY] : [$wire getDX]}]
                if {$long < [dbu 1000]} {
                    continue
                }
                set wire_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set wire_y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                set distance [expr {$upright ? abs($wire_x - $pad_x) : abs($wire_y - $pad_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [expr {$upright ? $wire_x : $pad_x}] [expr {$upright ? $pad_y : $wire_y}]]
                }
            }
        }
        lappend points [format {["%s", %.2f, %.2f]} $layer [microns [lindex $best 1]] [microns [lindex $best 2]]]
    }
    puts $feeds "sources.$net_name = \[[join $points {, }]\]"
}

# The I/O rails feed only the pads, each at the bond side of its pad,
# 1.5 um inside the pad's outer edge on TopMetal2.
set die [[block] getDieArea]
foreach {net_name pattern} {IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
    set points {}
    foreach pad [instances_of $pattern] {
        set box [$pad getBBox]
        set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inset [dbu 1.5]
        set edges [list \
            [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMin] + $inset}] $pad_y] \
            [list [expr {[$die xMax] - [$box xMax]}] [expr {[$box xMax] - $inset}] $pad_y] \
            [list [expr {[$box yMin] - [$die yMin]}] $pad_x [expr {[$box yMin] + $inset}]] \
            [list [expr {[$die yMax] - [$box yMax]}] $pad_x [expr {[$box yMax] - $inset}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] gap point_x point_y
        lappend points [format {["TopMetal2", %.2f, %.2f]} [microns $point_x] [microns $point_y]]
    }
    puts $feeds "sources.$net_name = \[[join $points {, }]\]"
}
close $feeds

save_stage 3_pdn
