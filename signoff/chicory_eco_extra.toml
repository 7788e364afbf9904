# ------------------------------------------------------------------
# chicory_eco_extra.toml
# The ECO's GDS under the kit's extra DRC rules
# ------------------------------------------------------------------

# The release leaves the kit's extra rules out over 10,000 cells. This
# configuration runs them on the released GDS, with --only drc.
include = ["signoff/chicory.limits.toml", "signoff/chicory_common.toml", "signoff/grade_133.toml"]

[files]
synth = "build/chicory/synth/chicory.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

[decks]
extra_rules = true
