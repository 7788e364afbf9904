# ------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ------------------------------------------------------------------

source constraints/operating.sdc
