# ------------------------------------------------------------------
# path_classes.tcl
# Worst setup and hold paths of the core clock by class
# ------------------------------------------------------------------

set timing_corners {slow fast}
source flow/platform.tcl
source flow/settings.tcl

set ::clock_tree_built 1
load_stage $::env(CLASS_DB)
set_propagated_clock [all_clocks]

# Sign-off's parasitics where given, the flow's estimate otherwise.
# A placed database before the tree has ideal clocks.
if {[info exists ::env(CLASS_SPEF_DIR)] && $::env(CLASS_SPEF_DIR) ne ""} {
    read_spef -corner slow $::env(CLASS_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(CLASS_SPEF_DIR)/fast_1p32V_m40C.spef
    set parasitics "sign-off parasitics"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    unset_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# The first pattern pair that matches a path's start and end pins
# names its class.
set classes {
    gate_enable   {}                         {/GATE$}
    sram_read     {u_sram/}                  {}
    sram_write    {}                         {u_sram/}
    bank_m_stage  {u_bank\.m_}               {}
    crossbar      {u_sort\.(xbar|bank_|credit)} {}
    map_groups    {u_map\.}                  {u_map\.}
    seq_parity    {u_seq\.}                  {}
    seq_output    {}                         {u_seq\.}
    other         {}                         {}
}

proc class_of {start end} {
    foreach {name from to} $::classes {
        if {($from eq "" || [regexp -- $from $start]) && ($to eq "" || [regexp -- $to $end])} {
            return $name
        }
    }
}

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

set path_count [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 20000}]
foreach {check corner} {max slow min fast} {
    set worst {}
    set misses {}
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count $path_count \
                   -endpoint_path_count 1 -sort_by_slack -path_group core_clk]
    foreach path $paths {
        set start [get_full_name [$path startpoint]]
        set end [get_full_name [$path endpoint]]
        set slack [$path slack]
        set class [class_of $start $end]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start $end [$path clk_skew]]
        }
        if {$slack < 0} {
            dict incr misses $class
        }
    }
    puts "path_classes: [expr {$check eq "max" ? "setup" : "hold"}] at the $corner corner, $parasitics, [llength $paths] endpoints"
    foreach {class from to} $classes {
        if {![dict exists $worst $class]} {
            puts [format "path_classes:   %-13s no path" $class]
            continue
        }
        lassign [dict get $worst $class] slack start end skew
        set missed [expr {[dict exists $misses $class] ? [dict get $misses $class] : 0}]
        puts [format "path_classes:   %-13s %7.3f ns  skew %6.3f ns  %4d missed  %s -> %s" \
                  $class [expr {$slack * 1e9}] [expr {$skew * 1e9}] $missed $start $end]
    }
}

