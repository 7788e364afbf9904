# ------------------------------------------------------------------
# settings_150.tcl
# Settings of the 150 MHz grade
# ------------------------------------------------------------------

# The grade keeps the die that the floorplan rule gives the 133 MHz
# chip's synthesis (release 3.0, floorplan stage log).
set grade_die_size       2680.0

# The SRAM read into its register carries no logic and is the grade's
# worst path, so the macros' clocks lead the registers by more. Their
# input hold is repaired as at 133 MHz.
set sram_clock_lead      0.6

# The scan enable tree gets a root buffer next to the pad (scan_stitch).
set scan_enable_root_buffer 1
