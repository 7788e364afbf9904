# ------------------------------------------------------------------
# settings_150.tcl
# Settings of the 150 MHz grade
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The macros' read (5.45 ns from clock to output at the slow corner)
# missed by 0.12 ns, because its registers lay 400 um from the pins
# behind a weak buffer. Timing-driven placement weights such nets.
set place_timing_driven    1
