# Aucuba-SPP implementation settings that the chip and its deep-buffer
# derivative share: views, corners, modes, crossings and scan. Sets no
# limits, design, files, event bank, layout or workload.

# One board generator, edges aligned at 3:1
related_clocks = [["core_clk", "sys_clk"]]

# The kit's views, with the pad ring's cells
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Own simulation models of the SRAMs, which take the testbench's memory faults
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/sram_faults.sv", "tb/models/sram_models.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Readout pads
[[timing.macro_pin]]
name = ["g_out_pad*/pad", "u_pad_out_valid/pad", "u_pad_out_sof/pad", "u_pad_tok_out/pad", "u_pad_busy/pad"]
reason = "the 10 pF board load is far above the pads' own Liberty limits, so it is held to the range of their delay tables instead"

# Crossings
# In both test modes the reset pads reach the flops' asynchronous pins
# through the bypass muxes, timed by recovery and removal against the test
# clock, with the synchronizers out of the path.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "sys_rst_n"]
modes = ["shift", "capture"]
reason = "test modes: the reset pads drive the asynchronous pins through the bypass muxes, and the tester changes them only at the 10 ns input budget of the test clock"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside reset pin, into its own two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["sys_rst_n"]
modes = ["func"]
reason = "outside reset pin, into its own two-stage synchronizer on sys_clk"

[[crossing]]
scheme = "static"
from = ["chip_id"]
reason = "address strap, fixed on the board and read only after reset"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test pins, held by the tester at one value in each mode"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, on the existing pins"

# Power
# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the sys_clk tree to the core_clk tree; they hold the last sys_clk flop's bit for half a cycle in shift, and in function they feed only a scan input that scan_en leaves unused"
