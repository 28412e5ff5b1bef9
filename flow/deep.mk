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
# Seven by seven spare groups keep every cell within 300 um of one
export SPARE_GRID_COUNT = 7

# Clock trees
# The event banks' clock pins are taken early from the tree, ahead of the
# matching and repair of cts_repair.tcl (plan, Deep-buffer derivative)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/deep_cts.tcl
export MACRO_CLOCK_ADVANCE = 0.2
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
