# ------------------------------------------------------------------
# sdf.tcl
# Routed netlist and its delays for gate-level simulation
# ------------------------------------------------------------------

source flow/platform.tcl

read_db $::env(SDF_DB)
write_verilog $::env(SDF_DIR)/final.v

join_pad_ring_supplies
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The finishing stage's slow extraction, scaled as sign-off scales it
read_spef $::env(SDF_SPEF)

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 3

# The timer leaves out the flops' clear arcs, which carry the reset
# tree's skew into the registers, so they are worked out for the file.
write_sdf -divider / -digits 3 -compute_unused_arcs $::env(SDF_DIR)/final.sdf
puts "sdf: [file size $::env(SDF_DIR)/final.sdf] bytes"
