# ------------------------------------------------------------------
# synth.tcl
# Synthesis of the chip for the slow corner
# ------------------------------------------------------------------
# Run from the repository root:
#   gatesyn tools/synth.tcl NETLIST STAT_FILE SDC TOP FILE..
# The libraries come from the environment (LIB_FILES, LEF_FILES).

lassign $argv netlist stat_file sdc top
set sources [lrange $argv 4 end]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Standard cells first (they set the units), pads next, macros last.
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $env(LEF_FILES) {
    read_lef $lef
}

# Pads are instantiated in the RTL and never inferred. Latches and the
# integrated clock gates have no scan twin, and the scan flops come
# from the flop swap after the floorplan.
set_dont_use {sg13g2_IOPad* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# SYNTH_DEFINES names macros for a build of its own, such as the
# gating proof's.
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach name $env(SYNTH_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl {*}$defines -top $top {*}$sources

# The two-rail checker, the predicted parity and the rails are equal or
# complementary from reset, so registers are kept as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir constraints $sdc

# Every pad stays, also one whose core side is not read yet.
set_dont_touch [get_cells u_pad_*]

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages [file dirname $netlist]/stages
write_netlist $netlist
report_cell_usage > $stat_file

# Cell count, buffers, ties, pads and macros aside
set counted 0
set stat [open $stat_file]
foreach line [split [read $stat] "\n"] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(sg13g2_\S+)$} $line -> count cell]
        && ![regexp {^sg13g2_(buf_|tiehi|tielo|IOPad)} $cell]} {
        incr counted $count
    }
}
close $stat
puts "synthesis: $counted cells, buffers, ties, pads and macros aside"
report_design_area
report_checks -path_count 3 -format end
report_wns
