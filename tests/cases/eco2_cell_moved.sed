s/^    - spare_bank_cfg_flop01 sg13g2_sdfrbp_1 + FIXED ( 1273440 37800 ) N + REGION aon ;/    - spare_bank_cfg_flop01 sg13g2_sdfrbp_1 + FIXED ( 1273920 37800 ) N + REGION aon ;/
