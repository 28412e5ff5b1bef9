# Refusal case: the flop and the xor of spare group cfg3 take every load of spare_cfg3_lo1
release base
components 37b408ca5bf86183e1d077daeb58f7403b1fb79faeb2a7a17de32531dd81ef79

spare spare_cfg3_flop
spare spare_cfg3_xor

disconnect spare_cfg3_xor A
disconnect spare_cfg3_xor B
disconnect spare_cfg3_flop D
disconnect spare_cfg3_flop CLK
disconnect spare_cfg3_flop RESET_B
disconnect spare_cfg3_flop SCE
disconnect spare_cfg3_flop SCD

net eco_tie_case_d

connect spare_cfg3_xor A u_core.u_cfg.stage_word\[8\]
connect spare_cfg3_xor B u_core.u_cfg.stage_word\[10\]
connect spare_cfg3_xor X eco_tie_case_d
connect spare_cfg3_flop D eco_tie_case_d
connect spare_cfg3_flop CLK clknet_leaf_21__00236_
connect spare_cfg3_flop RESET_B net13944
connect spare_cfg3_flop SCE scan_en_tree_0_1311_out
connect spare_cfg3_flop SCD u_core.u_pipe0.u_cm.g_line_lane\[0\].g_line_parity\[1\].excess\[16\]\[7\]
