include = "signoff/puv_top.common.toml"
name = "puv_top_extra"

# the extra rules' latch-up decks took 11,274 s on the first-pass top GDS and had not ended after
# 4.2 h on the fifth pass's eco3 GDS (flat, one thread each)
patience = 10

[decks]
extra_rules = true
