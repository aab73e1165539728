include = ["signoff/chatham_itc.limits.toml", "signoff/chatham_itc_block.toml", "signoff/chatham_itc_base.toml",
           "signoff/grade_1000.toml", "signoff/compact_goal.toml"]
