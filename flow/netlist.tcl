# ------------------------------------------------------------------
# netlist.tcl
# Verilog netlist of a saved stage
# ------------------------------------------------------------------

source flow/platform.tcl

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_verilog $::env(BUILD_DIR)/$::env(STAGE).v
