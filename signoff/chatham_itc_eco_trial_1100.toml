include = ["signoff/chatham_itc_1100.limits.toml", "signoff/chatham_itc_block.toml", "signoff/chatham_itc_eco_trial_layout.toml",
           "signoff/grade_1100.toml"]
