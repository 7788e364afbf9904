# ------------------------------------------------------------------
# chicory_150_21_extra.toml
# Release 2.1 GDS at 150 MHz under the kit's extra rules
# ------------------------------------------------------------------

# As for release 2.0, the extra rules run apart from the release, with
# --only drc on the released GDS.
include = ["signoff/chicory_150.limits.toml", "signoff/chicory_common.toml", "signoff/grade_150_21.toml"]

[files]
synth = "build/patched_150/synth/chicory.v"
def   = "build/eco21_150/final.def"
gds   = "build/eco21_150/final.gds"

[decks]
extra_rules = true
