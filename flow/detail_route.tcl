# ------------------------------------------------------------------
# detail_route.tcl
# Detailed routing on Metal1 to Metal5
# ------------------------------------------------------------------

set timing_corners {slow fast}
source flow/platform.tcl
source flow/settings.tcl

set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/8_scan_hold.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_thread_count $route_threads

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/route_drc.rpt \
    -verbose 1

check_antennas
save_stage 9_detail_route
