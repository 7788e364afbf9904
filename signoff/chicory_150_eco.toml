# ------------------------------------------------------------------
# chicory_150_eco.toml
# Sign-off configuration of the 150 MHz grade's IR ECO
# ------------------------------------------------------------------

include = ["signoff/chicory_150.limits.toml", "signoff/chicory_common.toml", "signoff/grade_150.toml"]

[files]
synth = "build/chicory_150/synth/chicory.v"
def   = "build/eco_150/final.def"
gds   = "build/eco_150/final.gds"

# ------------------------------------------------------------------
# Frozen: a metal-only change above the signal layers
# ------------------------------------------------------------------

# As for the 133 MHz chip, the ECO adds and moves no cell, and draws
# only on TopMetal1, TopVia2 and TopMetal2.
[frozen]
start  = "build/chicory_150/final.def"
keep   = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]

# ------------------------------------------------------------------
# Goals: static drop at virus power
# ------------------------------------------------------------------

# The frozen layout of release 3.2 dropped 0.715% on VDD (8.58 mV) and
# 0.594% on VSS (7.12 mV) at the grade's virus power of 129.0 mW
# (signoff_32_150_1). The figures are the worse of the two rails, so the
# bounds hold for each, at least 40% below the frozen VDD drop.
[[goal]]
figure = "ir_drop_pct"
max    = 0.42

[[goal]]
figure = "ir_drop_mv"
max    = 5.1

# ------------------------------------------------------------------
# Hand-off views committed in views_150/
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views_150/sdc/*.sdc"
built     = "build/views_150/sdc/*.sdc"

[[rebuilt]]
committed = "views_150/lib/*.lib"
built     = "build/views_150/lib/*.lib"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

[decks]
extra_rules = false
