# ------------------------------------------------------------------
# chicory_150.toml
# Sign-off configuration of the 150 MHz grade
# ------------------------------------------------------------------

include = ["signoff/chicory_150.limits.toml", "signoff/chicory_common.toml", "signoff/grade_150.toml"]

[files]
synth = "build/chicory_150/synth/chicory.v"
def   = "build/chicory_150/final.def"
gds   = "build/chicory_150/final.gds"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# Over 10,000 cells the release runs the main rules only, as for the
# 133 MHz chip.
[decks]
extra_rules = false
