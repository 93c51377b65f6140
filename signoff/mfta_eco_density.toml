# The kit's main DRC rules and its density rules on the filled GDS of mfta_eco, without the extra rules, which
# take hours on this die (signoff/mfta_eco_rules.toml runs them):
#   signoff run signoff/mfta_eco_density.toml --only drc,lvs -j 6 --out build/signoff/mfta_eco_density
include = ["signoff/mfta.limits.toml", "signoff/mfta_eco.common.toml"]
patience = 4

[decks]
density = true
extra_rules = false
