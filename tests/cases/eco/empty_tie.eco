# Refusal case: the flop and the xor of spare group cfg2 take every load of spare_cfg2_lo1
release base
components dc64f01e88b65810df53b9c9812e9527a839413099fe005fde3b7cd84c98961c

spare spare_cfg2_flop
spare spare_cfg2_xor

disconnect spare_cfg2_xor A
disconnect spare_cfg2_xor B
disconnect spare_cfg2_flop D
disconnect spare_cfg2_flop CLK
disconnect spare_cfg2_flop RESET_B
disconnect spare_cfg2_flop SCE
disconnect spare_cfg2_flop SCD

net eco_tie_case_d

connect spare_cfg2_xor A u_core.u_cfg.stage_word\[8\]
connect spare_cfg2_xor B u_core.u_cfg.stage_word\[10\]
connect spare_cfg2_xor X eco_tie_case_d
connect spare_cfg2_flop D eco_tie_case_d
connect spare_cfg2_flop CLK clknet_leaf_0__00317_
connect spare_cfg2_flop RESET_B net13554
connect spare_cfg2_flop SCE scan_en_tree_0_719_out
connect spare_cfg2_flop SCD u_core.u_cfg.stage_word\[3\]
