# ------------------------------------------------------------------
# mbist.sdc
# Memory BIST mode constraints
# ------------------------------------------------------------------

# MBIST runs on the functional clocks. Its enable comes from a
# register, and the macros' timing arcs do not depend on BIST_EN, so
# functional and BIST ports are timed in both modes and no case
# analysis sets this mode apart.
source constraints/operating.sdc
