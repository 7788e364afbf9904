# ------------------------------------------------------------------
# floorplan.tcl
# Die, pad ring, L-shaped core and macros
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/settings.tcl

read_verilog $::env(NETLIST)
link_design chicory
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------
# Size from the netlist
# ------------------------------------------------------------------

# Flops count at the area of their scan twins, which they become
# before placement.
set macro_area 0.0
set cell_area  0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "CORE*" $type]} {
        set name [$master getName]
        if {[regsub {^sg13g2_dfrbp(q?)_(\d)$} $name {sg13g2_sdfrbp\1_\2} twin]} {
            set twin_master [[ord::get_db] findMaster $twin]
            set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set l_area  [expr {($macro_area + $cell_area) / $target_utilization}]
set core_for_area [expr {sqrt($l_area / $l_share)}]

set ring_depth    [expr {$seal_and_bond + $pad_depth}]
set die_for_pads  [expr {2 * $ring_depth + $pad_slots * ($pad_width + $pad_gap)}]
set die_for_core  [expr {$core_for_area + 2 * ($ring_depth + $core_ring_gap)}]
set die_size      [expr {$die_step * ceil(max($die_for_pads, $die_for_core) / $die_step)}]

# A speed grade keeps the die of the 133 MHz chip, which its settings
# give. Its own synthesis must still fit the L at the target.
if {[info exists grade_die_size]} {
    if {$grade_die_size < $die_size} {
        error [format "floorplan: the grade's die of %.1f um is smaller than the %.1f um its synthesis needs" $grade_die_size $die_size]
    }
    puts [format "floorplan: grade keeps the die of %.1f um, its own synthesis needs %.1f um" $grade_die_size $die_size]
    set die_size $grade_die_size
}
set core_low      [expr {$ring_depth + $core_ring_gap}]
set core_high     [expr {$die_size - $core_low}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, L area needed %.0f um2" $cell_area $macro_area $l_area]
puts [format "floorplan: die for pads %.1f um, die for core %.1f um, die %.1f um" $die_for_pads $die_for_core $die_size]

initialize_floorplan \
    -die_area  [list 0 0 $die_size $die_size] \
    -core_area [list $core_low $core_low $core_high $core_high] \
    -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------

set core [[block] getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# The notch edges lie on the site and row grid.
set site_dbu [dbu $site_width]
set row_dbu  [dbu $row_height]
set notch_x [expr {$core_x0 + $site_dbu * int(round((1.0 - $notch_width_share) * $core_width / $site_dbu))}]
set notch_y [expr {$core_y0 + $row_dbu * int(round((1.0 - $notch_height_share) * $core_height / $row_dbu))}]

# Rows that reach the notch end at its west edge.
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y} {
        continue
    }
    lassign [$row getOrigin] x y
    set site   [$row getSite]
    set orient [$row getOrient]
    set name   [$row getName]
    set sites  [expr {($notch_x - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create [block] $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# No cells, signal wires or grid in the notch
odb::dbBlockage_create [block] $notch_x $notch_y $core_x1 $core_y1
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create [block] [$tech findLayer $layer] $notch_x $notch_y $core_x1 $core_y1
}

puts [format "floorplan: core %.2f x %.2f um, notch from x %.2f y %.2f" \
    [microns $core_width] [microns $core_height] [microns [expr {$notch_x - $core_x0}]] [microns [expr {$notch_y - $core_y0}]]]

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Supply pins of pads, corners and fillers go on the named nets.

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

# ------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------

# The platform's pad LEF has no sites, so the ring gets sites of its own.
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites \
    -horizontal_site pad_site \
    -vertical_site pad_site \
    -corner_site pad_corner_site \
    -offset $seal_and_bond

# Slots count from the south-west corner: west and east edges upwards,
# south and north edges eastwards. Empty slots are "-".
set pad_order {
    IO_WEST {
        gpio_2 gpio_1 gpio_0 irq print_busy head_fault_n print_go scan_en
        test_mode rst_n vss_0 clk vdd_0 in_ready in_valid in_data_0
        in_data_1 in_data_2 in_data_3 in_clk in_data_4 in_data_5 in_data_6 in_data_7
    }
    IO_SOUTH {
        gpio_3 gpio_4 gpio_5 paddr_0 vdd_1 vss_1 paddr_1 paddr_2
        paddr_3 paddr_4 paddr_5 paddr_6 paddr_7 pclk pwdata_0 pwdata_1
        pwdata_2 vss_2 vdd_2 pwdata_3 pwdata_4 pwdata_5 pwdata_6 pwdata_7
    }
    IO_NORTH {
        presetn psel penable pwrite pready pslverr prdata_0 prdata_1
        vdd_3 vss_3 prdata_2 prdata_3 prdata_4 prdata_5 prdata_6 prdata_7
        - gpio_11 gpio_10 iovss_3 iovdd_3 iovss_2 iovdd_2 -
    }
    IO_EAST {
        enc_tick chk_pair_0 chk_pair_1 vss_4 vdd_4 out_data_0 out_data_1 out_data_2
        out_data_3 out_clk out_frame out_data_4 out_data_5 out_data_6 out_data_7 iovss_0
        iovdd_0 iovss_1 iovdd_1 gpio_6 gpio_7 gpio_8 gpio_9 -
    }
}

set edge_start [expr {$ring_depth}]
set slot_pitch [expr {($die_size - 2 * $ring_depth) / $pad_slots}]
dict for {row pads} $pad_order {
    set slot 0
    foreach pad $pads {
        if {$pad ne "-"} {
            set location [expr {$edge_start + ($slot + 0.5) * $slot_pitch - $pad_width / 2.0}]
            place_pad -row $row -location [format %.3f $location] u_pad_$pad
        }
        incr slot
    }
}

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
remove_io_rows

global_connect

# ------------------------------------------------------------------
# Chip pins
# ------------------------------------------------------------------

# Each top port sits on the bond side of its pad's pin, on its Metal5
# shape: the pad pin reaches every metal there, and Metal5 is the top
# signal layer.
set top_layer [[ord::get_db] getTech]
set top_layer [$top_layer findLayer Metal5]
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    set pad_pin ""
    foreach iterm [$net getITerms] {
        if {[string match "PAD*" [[[$iterm getInst] getMaster] getType]] && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} {
        error "floorplan: port [$bterm getName] reaches no pad"
    }
    set box [$pad_pin getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Positions are in core coordinates. The macros' pins lie on their
# south edge in R0, so R0 turns them down and MX up.
proc place_sram {inst x y orient} {
    set block [block]
    set core [$block getCoreArea]
    set x [expr {[microns [$core xMin]] + $x}]
    set y [expr {[microns [$core yMin]] + $y}]
    set x [expr {0.48 * round($x / 0.48)}]
    set y [expr {0.42 * round($y / 0.42)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set bank_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_width   [microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height  [microns [[[ord::get_db] findMaster $bank_master] getHeight]]

# Bank field: two columns of two facing pairs. Banks 0 to 3 climb the
# west column and 4 to 7 descend the east one, so every ring step,
# 3 to 4 and 7 to 0 included, goes to a neighbor.
set pair_height  [expr {2 * $bank_height + $bank_channel}]
set pair_low     $macro_halo
set pair_high    [expr {$south_band_top - $macro_halo - $pair_height}]
set west_x       $macro_halo
set east_x       [expr {$spine_east + $macro_halo}]
set bank_slots {
    0 west low  MX
    1 west low  R0
    2 west high MX
    3 west high R0
    4 east high R0
    5 east high MX
    6 east low  R0
    7 east low  MX
}
foreach {bank column pair orient} $bank_slots {
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$pair eq "low" ? $pair_low : $pair_high}]
    if {$orient eq "R0"} {
        set y [expr {$y + $bank_height + $bank_channel}]
    }
    place_sram [instance_named "bank\\D*${bank}\\D.*u_sram"] $x $y $orient
}

# North band: the queue at the north edge with its pins down, and the
# calibration pair facing across its channel at the band's foot.
set north_foot [microns [expr {$notch_y - $core_y0}]]
set notch_west [microns [expr {$notch_x - $core_x0}]]
set core_top   [microns $core_height]

set queue [instance_named {queue.*u_sram}]
set queue_width  [microns [[$queue getMaster] getWidth]]
set queue_height [microns [[$queue getMaster] getHeight]]
place_sram $queue [expr {$notch_west - $macro_halo - $queue_width}] [expr {$core_top - $macro_halo - $queue_height}] R0

set cal_lo [instance_named {cal_lo.*u_sram}]
set cal_hi [instance_named {cal_hi.*u_sram}]
set cal_height [microns [[$cal_lo getMaster] getHeight]]
set cal_x [expr {$spine_west + ($spine_east - $spine_west) / 2.0 - [microns [[$cal_lo getMaster] getWidth]] / 2.0}]
place_sram $cal_lo $cal_x [expr {$north_foot + $macro_halo}] MX
place_sram $cal_hi $cal_x [expr {$north_foot + $macro_halo + $cal_height + $cal_channel}] R0

# Rows stop a halo short of every macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Pad ring supplies
# ------------------------------------------------------------------

join_pad_ring_supplies
global_connect

save_stage 1_floorplan
