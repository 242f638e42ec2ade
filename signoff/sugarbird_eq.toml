include = "signoff/sugarbird_eq.limits.toml"
design = "design.json"
