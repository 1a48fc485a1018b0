# =============================================================================
# mcdi.decks-release.toml -- DRC deck set: main rules of the kit
# =============================================================================
[decks]
extra_rules = false
