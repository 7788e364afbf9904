# ------------------------------------------------------------------
# platform.tcl
# Kit views for every stage
# ------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The flow platform's copy of a view comes first, since sign-off reads
# the same (its technology LEF differs from the kit's in the top vias).
proc view {folder kit_path name} {
    set own $::platform/$folder/$name
    if {[file exists $own]} {
        return $own
    }
    return $::kit/$kit_path/$name
}

read_lef [view lef sg13g2_stdcell/lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell/lef sg13g2_stdcell.lef]
read_lef [view lef sg13g2_io/lef sg13g2_io.lef]
foreach master $sram_masters {
    read_lef [view lef sg13g2_sram/lef $master.lef]
}

# Stages from the clock tree on set timing_corners to {slow fast}
# before sourcing this file, and time both corners in one session.
set corner_views {
    slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
    typ  {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C}
}

proc read_corner_views {names args} {
    read_liberty {*}$args [view lib sg13g2_stdcell/lib sg13g2_stdcell_[dict get $names stdcell].lib]
    read_liberty {*}$args [view lib sg13g2_io/lib sg13g2_io_[dict get $names io].lib]
    foreach master $::sram_masters {
        read_liberty {*}$args [view lib sg13g2_sram/lib ${master}_[dict get $names sram].lib]
    }
}

if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach name $timing_corners {
        read_corner_views [dict get $corner_views $name] -corner $name
    }
} else {
    read_corner_views [dict get $corner_views slow]
}

# ------------------------------------------------------------------
# Design helpers
# ------------------------------------------------------------------

proc block {} { return [ord::get_db_block] }

proc microns {value} { return [expr {$value / double([[block] getDbUnitsPerMicron])}] }

proc dbu {value} { return [expr {round($value * [[block] getDbUnitsPerMicron])}] }

# Instances whose master name matches a pattern
proc instances_of {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The one instance whose name matches a regular expression
proc instance_named {expression} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[regexp -- $expression [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "instance_named: $expression matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# The pad placer joins the pad ring's abutted rails into nets of its
# own (NAME_RING), also again as the floorplan is written. Their pins
# move to the supply nets, and the extra nets go.
proc join_pad_ring_supplies {} {
    set supplies {vdd VDD vss VSS iovdd IOVDD iovss IOVSS}
    foreach net [[block] getNets] {
        if {![regexp {\.(\w+)_RING$} [$net getName] -> pin]} {
            continue
        }
        set supply [[block] findNet [dict get $supplies $pin]]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $supply
        }
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------
# Wire RC per corner
# ------------------------------------------------------------------

# Sign-off extracts with the kit's rules at the LEF's cut resistances
# and scales wire capacitance by 1.12 at the slow corner and 0.88 at
# the fast one. The platform's estimate takes a tenth of the LEF's cut
# resistance and no corner scale, which left the flow 0.2 to 0.4 ns
# more setup slack than sign-off on the long mapper and bank paths.
set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}

proc apply_corner_rc {} {
    if {![info exists ::timing_corners]} {
        return
    }
    set handle [open $::platform/setRC.tcl]
    set lines [split [read $handle] "\n"]
    close $handle

    set tech [ord::get_db_tech]
    foreach corner $::timing_corners {
        set scale [dict get $::corner_cap_scale $corner]
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
                set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_layer_rc -via (\S+)} $line -> via]} {
                set ohms [[$tech findLayer $via] getResistance]
                set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
            }
        }
    }
}

proc load_stage {database} {
    read_db $database
    join_pad_ring_supplies
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    apply_corner_rc
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
