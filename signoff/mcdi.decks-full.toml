# =============================================================================
# mcdi.decks-full.toml -- DRC deck set: main and extra rules of the kit
# =============================================================================
[decks]
extra_rules = true
