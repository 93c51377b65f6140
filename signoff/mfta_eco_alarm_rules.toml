# Full-rule runs of the mfta_eco_alarm layout: the kit's main and extra DRC rules and its density rules, on the
# filled GDS. Run only the deck group, alone on the machine and in a folder of its own:
#   signoff run signoff/mfta_eco_alarm_rules.toml --only drc -j 8 --out build/signoff/mfta_eco_alarm_rules
# Whole runs (signoff/mfta_eco_alarm.toml) leave the extra rules out: on this 6.5 mm2 die they take hours.
include = ["signoff/mfta.limits.toml", "signoff/mfta_eco_alarm.common.toml"]
patience = 4                   # every deck's time-out is 180 minutes times this (12 hours)

[decks]
density = true
