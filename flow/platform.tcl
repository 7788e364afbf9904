# ------------------------------------------------------------------
# platform.tcl
# Kit views for every stage
# ------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   slow_1p08V_125C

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

read_liberty [view lib sg13g2_stdcell/lib sg13g2_stdcell_$corner.lib]
read_liberty [view lib sg13g2_io/lib sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    read_liberty [view lib sg13g2_sram/lib ${master}_$corner.lib]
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

proc load_stage {database} {
    read_db $database
    join_pad_ring_supplies
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
