include = "signoff/eq_tile.limits.toml"
design = "designs/eq_tile.json"
