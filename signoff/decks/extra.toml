# the kit's main and extra DRC rules
[decks]
extra_rules = true
