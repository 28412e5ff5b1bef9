# Aucuba-SPP-D layout settings: the chip's, with 1,024-word event banks on
# a larger die

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NICKNAME = aucuba_deep
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/deep/synth/aucuba_chip.v
SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_1024x32_c2_bm_bist
export EVENT_SRAM = RM_IHPSG13_1P_1024x32_c2_bm_bist

# Floorplan
# 52% of a square core with the 1,024-word banks: 732,023 um2 of macros
# beside about 970,000 um2 of cells is a core of 479 rows (1,811 um).
CORE_ROWS = 479
# The pads keep their order and spread along the longer rows
export PAD_PITCH = 100
# Six spare groups a column, as on the chip, and seven a row: the 302 um
# pitch of six would leave a core corner 302 um from its group, over the
# 300 um reach, while seven by six keeps every cell within 280 um and the
# share near the chip's
export SPARE_GRID = 7 6

# Clock trees
# The event banks' clock pins are taken early from the tree, ahead of the
# matching and repair of cts_repair.tcl (plan, Deep-buffer derivative)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/deep_cts.tcl
export MACRO_CLOCK_ADVANCE = 0.4
export MACRO_READ_MARGIN = 0.15
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
export MACRO_CLOCK_LOAD_COST = 0.05
