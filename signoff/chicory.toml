# ------------------------------------------------------------------
# chicory.toml
# Sign-off configuration of the Chicory-DPR chip
# ------------------------------------------------------------------

include = ["signoff/chicory.limits.toml", "signoff/chicory_common.toml", "signoff/grade_133.toml"]

[files]
synth = "build/chicory/synth/chicory.v"
def   = "build/chicory/final.def"
gds   = "build/chicory/final.gds"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# Over 10,000 cells the release runs the main rules only; the extra
# rules take most of an hour on this die and run in a configuration of
# their own.
[decks]
extra_rules = false
