# ------------------------------------------------------------------
# chicory_eco.toml
# Sign-off configuration of the IR drop ECO
# ------------------------------------------------------------------

include = ["signoff/chicory.limits.toml", "signoff/chicory_common.toml", "signoff/grade_133.toml"]

[files]
synth = "build/chicory/synth/chicory.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ------------------------------------------------------------------
# Frozen: a metal-only change above the signal layers
# ------------------------------------------------------------------

# The ECO adds and moves no cell. It draws on TopMetal1 and TopMetal2
# and replaces TopVia2 cuts, so every layer from Metal1 to TopVia1,
# signal wires and the lower grid alike, must match the routed layout.
[frozen]
start  = "build/chicory/final.def"
keep   = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]

# ------------------------------------------------------------------
# Goals: static drop at virus power
# ------------------------------------------------------------------

# The frozen layout of release 3.2 dropped 0.592% on VDD (7.11 mV) and
# 0.551% on VSS (6.62 mV) at the virus power of 115.6 mW (signoff_32_1).
# The figures are the worse of the two rails, so the bounds hold for
# each, at least 40% below the frozen VDD drop.
[[goal]]
figure = "ir_drop_pct"
max    = 0.35

[[goal]]
figure = "ir_drop_mv"
max    = 4.2

# ------------------------------------------------------------------
# Hand-off views committed in views/
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/sdc/*.sdc"
built     = "build/views/sdc/*.sdc"

[[rebuilt]]
committed = "views/lib/*.lib"
built     = "build/views/lib/*.lib"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# Over 10,000 cells the release runs the main rules only; the extra
# rules take most of an hour on this die and run in a configuration of
# their own.
[decks]
extra_rules = false
