# ------------------------------------------------------------------
# chicory_150.limits.toml
# Specification limits for the 150 MHz speed grade of Chicory-DPR:
# the same chip, die, pads and testbench with a faster core clock
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
# Planned size: the requirements' estimate of synthesized cells.
# Sign-off allows up to 1.5 times this.
cells = 32000

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------
# Power grid and routing
# ------------------------------------------------------------------

# Static drop is linear in current, so 2% at 1.25 times the
# power-virus power is 1.6% at the simulated virus power.
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=virus"

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The core clock of the grade is 150 MHz (6.666 ns) at the slow
# corner; the output link clock stays the core clock divided by two.
# Every other clock, budget and load is that of the 133 MHz chip.

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "link_out_clk"
modes          = ["func", "mbist"]
period_ns      = 13.332
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "link_in_clk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# ------------------------------------------------------------------
# Input link
# ------------------------------------------------------------------

[[timing.port]]
name     = ["in_data*", "in_valid"]
modes    = ["func", "mbist"]
input_ns = [1.0, 4.5]

# ------------------------------------------------------------------
# Output link
# ------------------------------------------------------------------

[[timing.port]]
name      = ["out_data*", "out_frame"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.7]

[[timing.port]]
name    = ["out_data*", "out_frame", "out_clk"]
load_ff = 8000

# ------------------------------------------------------------------
# APB
# ------------------------------------------------------------------

[[timing.port]]
name     = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes    = ["func", "mbist"]
input_ns = [2.0, 16.0]

[[timing.port]]
name      = ["prdata*", "pready", "pslverr"]
modes     = ["func", "mbist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name    = ["prdata*", "pready", "pslverr"]
load_ff = 10000

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

# Drops per cycle over the full-width fill, against the lane count
[[goal]]
figure = "peak_drops_per_lane"
value  = "bench_max_drops_per_cycle / bench_lanes"
min    = 0.95

# Core cycles to carry one slot on the output link
[[goal]]
figure = "bench_max_slot_cycles"
max    = 128

# Core cycles from the encoder tick pad to the slot's first bit
# in the output register
[[goal]]
figure = "bench_max_tick_cycles"
max    = 9

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The grade keeps the 133 MHz chip's outline and pad ring, so that it
# fits the same package and board: at most 2,740 x 2,740 um.
[[goal]]
figure = "die_area_um2"
max    = 7507600
