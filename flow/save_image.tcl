# Layout picture from a DEF, drawn by OpenROAD's viewer

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# The whole die without wires. Cells are drawn only down to about 3.5 um
# a pixel, and flow/palette_image.py then stores the picture with a
# palette to keep it small. The viewer only draws inside gui::show.
proc draw_placement { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 3.5 $::env(IMAGE_FILE)
}
gui::show draw_placement false
