# ------------------------------------------------------------------
# ir_eco.tcl
# IR drop ECO on the frozen routed layout
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/settings.tcl

load_stage $::env(FROZEN_DB)

source eco/ir_straps.tcl

# ------------------------------------------------------------------
# Wider straps over the drop peak
# ------------------------------------------------------------------

# Each grade has its own spots, from its own frozen layout.
set widened 0
source eco/spots_$::env(GRADE).tcl
puts "ir_eco: $widened straps widened on TopMetal1 and TopMetal2"

# ------------------------------------------------------------------
# Via arrays and check
# ------------------------------------------------------------------

foreach net_name $eco_nets {
    lassign [stitch_crossings $net_name] arrays cuts
    puts "ir_eco: $net_name $arrays TopVia2 arrays, $cuts cuts"
}

set faults [check_clearance]
puts "ir_eco: $faults clearance faults"
if {$faults > 0} {
    exit 1
}

save_stage final
