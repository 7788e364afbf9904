# ------------------------------------------------------------------
# chicory_21_extra.toml
# Release 2.1 GDS at 133 MHz under the kit's extra rules
# ------------------------------------------------------------------

# As for release 2.0, the extra rules run apart from the release, with
# --only drc on the released GDS.
include = ["signoff/chicory.limits.toml", "signoff/chicory_common.toml", "signoff/grade_133_21.toml"]

[files]
synth = "build/patched/synth/chicory.v"
def   = "build/eco21/final.def"
gds   = "build/eco21/final.gds"

[decks]
extra_rules = true
