include = ["signoff/mfta.limits.toml", "signoff/mfta_alarm.common.toml"]
patience = 4                   # about 105,000 cells and nine SRAMs at one level

# DECKS
# Over 10,000 cells a release leaves the kit's extra rules out; whole runs do the same, since on this
# 6.5 mm2 die each extra-rule deck ran for over an hour without a verdict (run r011).
[decks]
extra_rules = false
