# Read-back lost flag (0x003 bit 10) and VERSION 0x0A52 on the spare cells
# of the release base layers. The cone, the nets tapped and their loads are
# recorded in the design plan, section "Read-back lost fix".
release base
components 37b408ca5bf86183e1d077daeb58f7403b1fb79faeb2a7a17de32531dd81ef79

spare spare_cmd_mux
spare spare_cmd_nand
spare spare_cmd_aoi
spare spare_cfg_nand
spare spare_cfg_aoi
spare spare_cfg_inv0
spare spare_cfg3_flop
spare spare_cfg3_buf
spare spare_cfg3_oai
spare spare_cfg3_inv1
spare spare_cfg3_nand
spare spare_cfg3_nor
spare spare_cfg2_mux
spare spare_cfg2_nor
spare spare_cfg2_inv0

# Set: a read for this chip that would queue a record finds four waiting.
# The table decode is taken behind its hold delay cell.
net eco_read_full
net eco_lost_drop_n
net eco_lost_set
disconnect spare_cmd_mux A1
disconnect spare_cmd_mux S
connect spare_cmd_mux A1 _01022_
connect spare_cmd_mux S _05522_
connect spare_cmd_mux X eco_read_full
disconnect spare_cmd_nand A
disconnect spare_cmd_nand B
connect spare_cmd_nand A u_core.u_cfg.cmd_valid
connect spare_cmd_nand B eco_read_full
connect spare_cmd_nand Y eco_lost_drop_n
disconnect spare_cmd_aoi A1
disconnect spare_cmd_aoi A2
disconnect spare_cmd_aoi B1
connect spare_cmd_aoi A1 net17438
connect spare_cmd_aoi A2 _21481_
connect spare_cmd_aoi B1 eco_lost_drop_n
connect spare_cmd_aoi Y eco_lost_set

# Clear: a queued read of 0x003
net eco_lost_clear_n
disconnect spare_cfg_nand A
disconnect spare_cfg_nand B
connect spare_cfg_nand A _05525_
connect spare_cfg_nand B _05613_
connect spare_cfg_nand Y eco_lost_clear_n

# Flag register
net eco_lost_next_n
net eco_lost_next
net eco_read_lost
disconnect spare_cfg_aoi A1
disconnect spare_cfg_aoi A2
disconnect spare_cfg_aoi B1
connect spare_cfg_aoi A1 eco_read_lost
connect spare_cfg_aoi A2 eco_lost_clear_n
connect spare_cfg_aoi B1 eco_lost_set
connect spare_cfg_aoi Y eco_lost_next_n
disconnect spare_cfg_inv0 A
connect spare_cfg_inv0 A eco_lost_next_n
connect spare_cfg_inv0 Y eco_lost_next
disconnect spare_cfg3_flop D
disconnect spare_cfg3_flop CLK
disconnect spare_cfg3_flop RESET_B
connect spare_cfg3_flop D eco_lost_next
connect spare_cfg3_flop CLK clknet_leaf_21__00236_
connect spare_cfg3_flop RESET_B net13944
connect spare_cfg3_flop Q eco_read_lost

# Scan: the flag joins the end of chain 2, and stage_word[10]'s scan
# enable moves behind a spare buffer to free a load for it
net eco_scan_en
disconnect spare_cfg3_buf A
disconnect u_core.u_cfg.stage_word\[10\]$_DFFE_PN0P_ SCE
connect spare_cfg3_buf A scan_en_tree_0_679_out
connect spare_cfg3_buf X eco_scan_en
connect u_core.u_cfg.stage_word\[10\]$_DFFE_PN0P_ SCE eco_scan_en
disconnect spare_cfg3_flop SCE
connect spare_cfg3_flop SCE eco_scan_en
disconnect spare_cfg3_flop SCD
connect spare_cfg3_flop SCD u_core.u_pipe1.u_cm.g_line_lane\[1\].g_line_parity\[1\].excess\[26\]\[11\]
disconnect g_scan_out\[2\].u_mux.u_cell A1
connect g_scan_out\[2\].u_mux.u_cell A1 eco_read_lost

# Bit 10 of the 0x003 value: the flag is ORed into the old term while a
# queued read of 0x003 loads the stage (the existing decode net of that
# load, which also holds sys_up). The OAI's two OR inputs take the same
# net, so it works as a NAND.
net eco_lost_read_n
net eco_stage_word10_n
net eco_stage_word10
disconnect spare_cfg3_oai A1
disconnect spare_cfg3_oai A2
disconnect spare_cfg3_oai B1
connect spare_cfg3_oai A1 _05791_
connect spare_cfg3_oai A2 _05791_
connect spare_cfg3_oai B1 eco_read_lost
connect spare_cfg3_oai Y eco_lost_read_n
disconnect spare_cfg3_inv1 A
disconnect u_core.u_cfg.stage_word\[10\]$_DFFE_PN0P_ D
connect spare_cfg3_inv1 A _05803_
connect spare_cfg3_inv1 Y eco_stage_word10_n
disconnect spare_cfg3_nand A
disconnect spare_cfg3_nand B
connect spare_cfg3_nand A eco_stage_word10_n
connect spare_cfg3_nand B eco_lost_read_n
connect spare_cfg3_nand Y eco_stage_word10
connect u_core.u_cfg.stage_word\[10\]$_DFFE_PN0P_ D eco_stage_word10

# VERSION 0x0A51 to 0x0A52: a queued read of 0x000 clears bit 0 and sets
# bit 1, from the stage's register-read load term, which holds sys_up
net eco_version_read
disconnect spare_cfg3_nor A
disconnect spare_cfg3_nor B
connect spare_cfg3_nor A _05575_
connect spare_cfg3_nor B _05616_
connect spare_cfg3_nor Y eco_version_read

net eco_stage_word0
disconnect spare_cfg2_mux A0
disconnect spare_cfg2_mux S
disconnect u_core.u_cfg.stage_word\[0\]$_DFFE_PN0P_ D
connect spare_cfg2_mux A0 _05629_
connect spare_cfg2_mux S eco_version_read
connect spare_cfg2_mux X eco_stage_word0
connect u_core.u_cfg.stage_word\[0\]$_DFFE_PN0P_ D eco_stage_word0

net eco_stage_word1_n
net eco_stage_word1
disconnect spare_cfg2_nor A
disconnect spare_cfg2_nor B
disconnect u_core.u_cfg.stage_word\[1\]$_DFFE_PN0P_ D
connect spare_cfg2_nor A _05658_
connect spare_cfg2_nor B eco_version_read
connect spare_cfg2_nor Y eco_stage_word1_n
disconnect spare_cfg2_inv0 A
connect spare_cfg2_inv0 A eco_stage_word1_n
connect spare_cfg2_inv0 Y eco_stage_word1
connect u_core.u_cfg.stage_word\[1\]$_DFFE_PN0P_ D eco_stage_word1
