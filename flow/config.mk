# Aucuba-SPP layout settings for OpenROAD-flow-scripts on ihp-sg13g2

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = aucuba_chip
export DESIGN_NICKNAME = aucuba
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/aucuba_chip.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# Libraries: both corners, with pads and SRAMs
SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Pads are placed by hand, and scan flops come only from the scan swap
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_sdf*
export DONT_BUFFER_PORTS = 1

# Floorplan
# The core is square at 52% utilization, counting cells and macros.
# Placement gave 962,000 um2 of cells with scan and repair beside
# 490,000 um2 of macros, so the core is 442 rows of 3.78 um (1,671 um)
# with as many 0.48 um sites across, where the plan's estimate of 580,000
# um2 gave 1,430 um. Each side of the die adds 360 um: 40 um of core ring,
# 180 um pad cells, 70 um bond pads and the 70 um seal ring offset. The
# core is centred, with its corner on the row and track grids.
CORE_ROWS ?= 442
floorplan_box = $(shell awk -v rows=$(CORE_ROWS) 'BEGIN { \
  height = rows * 3.78; width = int(height / 0.48 + 0.5) * 0.48; \
  die = 2 * int((width + 720 + 5) / 2 + 0.5); \
  x = int((die - width) / 2 / 0.48) * 0.48; y = int((die - height) / 2 / 3.78 + 0.5) * 3.78; \
  if ("$(1)" == "die") print 0, 0, die, die; else print x, y, x + width, y + height }')
export DIE_AREA = $(call floorplan_box,die)
export CORE_AREA = $(call floorplan_box,core)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
# Signals stay on Metal1 to Metal5: cell pins are on Metal1 and the
# router starts at Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pad_feeds.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# Both trees start at their root muxes, and the SRAM clock pins stay on
# the register tree. Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
# From the tree on, repairs see both modes at both corners (modes.tcl).
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export REPAIR_FUNC_SDC_FILE = $(PROJECT_DIR)/flow/repair_func.sdc
export REPAIR_SHIFT_SDC_FILE = $(PROJECT_DIR)/flow/repair_shift.sdc
export MODES_TCL = $(PROJECT_DIR)/flow/modes.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_roots.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export CTS_MATCH_BUFFER = sg13g2_buf_4
export CTS_MATCH_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(MODES_TCL)
# Area recovery after the route's repair, for the routed utilization
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/recover_area.tcl

# Detailed route and fill cells
# Decap cells next to some cells break the kit's rule M1.b, so the rows
# are filled with plain fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Seal ring, merged into the GDS with the kit's cells and the SRAMs
export SEAL_GDS = $(OBJECTS_DIR)/sealring.gds
