# ------------------------------------------------------------------
# settings_150.tcl
# Settings of the 150 MHz grade
# ------------------------------------------------------------------

# The grade keeps the die that the floorplan rule gives the 133 MHz
# chip's synthesis (release 3.0, floorplan stage log).
set grade_die_size       2680.0
