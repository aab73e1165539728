include = ["signoff/chatham_itc.limits.toml", "signoff/chatham_itc_block.toml", "signoff/chatham_itc_eco_trial_layout.toml",
           "signoff/grade_1000.toml"]
