# The kit's main DRC rules and its density rules on the filled GDS of mfta, without the extra rules, which
# take hours on this die (signoff/mfta_rules.toml runs them):
#   signoff run signoff/mfta_density.toml --only drc,lvs -j 6 --out build/signoff/mfta_density
include = ["signoff/mfta.limits.toml", "signoff/mfta.common.toml"]
patience = 4

[decks]
density = true
extra_rules = false
