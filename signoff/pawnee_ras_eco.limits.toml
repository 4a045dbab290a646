include = "signoff/pawnee_ras.limits.toml"
