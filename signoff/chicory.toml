# ------------------------------------------------------------------
# chicory.toml
# Sign-off configuration of the Chicory-DPR chip
# ------------------------------------------------------------------

include = ["signoff/chicory.limits.toml", "signoff/chicory_common.toml"]

[files]
synth = "build/chicory/synth/chicory.v"
def   = "build/chicory/final.def"
gds   = "build/chicory/final.gds"
