include = ["signoff/chatham_itc_1100.limits.toml", "signoff/chatham_itc_block.toml", "signoff/chatham_itc_base.toml",
           "signoff/grade_1100.toml", "signoff/compact_goal.toml"]
