# ------------------------------------------------------------------
# clock_insertion_slow.sdc
# Functional constraints with a clock network 60% slower
# ------------------------------------------------------------------

source constraints/func.sdc

# Every cell and wire of the clock network is taken 60% slower, which
# lifts the core clock insertion past its limit.
set_timing_derate -late -clock -cell_delay 1.6
set_timing_derate -late -clock -net_delay  1.6
