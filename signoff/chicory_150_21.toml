# ------------------------------------------------------------------
# chicory_150_21.toml
# Sign-off of release 2.1, the 150 MHz grade's metal change
# ------------------------------------------------------------------

include = ["signoff/chicory_150.limits.toml", "signoff/chicory_common.toml", "signoff/grade_150_21.toml"]

# The patched RTL's synthesis is the reference of the equivalence
# proof, and the patched copy's bench and RTL those of the rest.
[files]
synth = "build/patched_150/synth/chicory.v"
def   = "build/eco21_150/final.def"
gds   = "build/eco21_150/final.gds"

# ------------------------------------------------------------------
# Frozen: metal and vias up to Metal5 only
# ------------------------------------------------------------------

# The change takes spare gates, a spare flop and a revision tie that the
# base layers already hold, and rewires them on Metal1 to Metal5. No
# cell is added or moved, and the grid above Metal5 stays as the IR
# ECO of release 2.0 left it.
[frozen]
start  = "build/eco_150/final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ------------------------------------------------------------------
# Goals: static drop at virus power
# ------------------------------------------------------------------

# The drop bounds of release 2.0's IR ECO hold for the changed netlist,
# whose virus power is that of release 2.0 within the few new gates.
[[goal]]
figure = "ir_drop_pct"
max    = 0.47

[[goal]]
figure = "ir_drop_mv"
max    = 5.6

# ------------------------------------------------------------------
# Hand-off views committed in views_150_21/
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views_150_21/sdc/*.sdc"
built     = "build/views_150_21/sdc/*.sdc"

[[rebuilt]]
committed = "views_150_21/lib/*.lib"
built     = "build/views_150_21/lib/*.lib"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

[decks]
extra_rules = false
