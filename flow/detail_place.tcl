# ------------------------------------------------------------------
# detail_place.tcl
# Electrical repair and legal placement
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/settings.tcl

load_stage $::env(BUILD_DIR)/5_scan_stitch.odb

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# Nets from the pads out to the chip's pins stand for bond wires and
# board, so the repair must not buffer them.
foreach bterm [[block] getBTerms] {
    [$bterm getNet] setDoNotTouch 1
}

# The repair also builds the scan enable's buffer tree: it drives every
# scan flop and the clock gates' test enables.
repair_design

# Setup repair ahead of the clock tree, with ideal clocks, so that the
# tree starts from placed logic that meets the period.
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end

save_stage 6_detail_place
