# ------------------------------------------------------------------
# placed_check_bad.sdc
# Functional constraints with a stray and a lost constraint
# ------------------------------------------------------------------

source constraints/func.sdc

# A port that the chip does not have
set_false_path -from [get_ports print_start]

# Leaves in_ready without a setup check
set_false_path -setup -to [get_ports in_ready]
