# ------------------------------------------------------------------
# chicory_150_eco_extra.toml
# The 150 MHz ECO's GDS under the kit's extra DRC rules
# ------------------------------------------------------------------

# The release leaves the kit's extra rules out over 10,000 cells. This
# configuration runs them on the released GDS, with --only drc.
include = ["signoff/chicory_150.limits.toml", "signoff/chicory_common.toml", "signoff/grade_150.toml"]

[files]
synth = "build/chicory_150/synth/chicory.v"
def   = "build/eco_150/final.def"
gds   = "build/eco_150/final.gds"

[decks]
extra_rules = true
