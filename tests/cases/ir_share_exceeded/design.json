{"top": "ir_share_exceeded", "clocks": [{"port": "pix_clk", "period_ns": 6.06, "target_ns": 6.06}]}
