# Refusal case: the flop and the xor of spare group cfg2 take every load of spare_cfg2_lo1
release base
components 66d82504221efb219a5c80f141eb52b05c282715f25454b2f02555b88595a0f9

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
connect spare_cfg2_flop CLK clknet_leaf_2__00317_
connect spare_cfg2_flop RESET_B net13467
connect spare_cfg2_flop SCE scan_en_tree_0_660_out
connect spare_cfg2_flop SCD u_core.u_cfg.stage_word\[4\]
