# SRAM placement: tables on the north and south edges, event banks in an east column

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro { master pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 911 "No $master matches $pattern."
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Every signal pin of these SRAMs lies on the bottom edge, so R0 faces
# them down and MX faces them up. place_macro moves a macro by up to a
# track to put its pins on the routing grid, which can push one flush with
# the core edge outside it; such a macro is placed again a track further in.
proc place_sram { inst x y orientation } {
  set core [[ord::get_db_block] getCoreArea]
  set track 0.48
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set overshoot [ord::dbu_to_microns [expr {[$box xMax] - [$core xMax]}]]
  if { $overshoot > 0 } {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$x - $overshoot - $track}] $y] \
      -orientation $orientation
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 912 "[$inst getName] lies outside the core."
  }
  $inst setPlacementStatus FIRM
}

# The derivative's banks are the 1,024-word macro
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
if { [info exists ::env(EVENT_SRAM)] } {
  set bank_master $::env(EVENT_SRAM)
}

set thr0 [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *u_pipe0.u_thr.*]
set thr1 [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist *u_pipe1.u_thr.*]
set ped0 [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist *u_pipe0.u_ped.*]
set ped1 [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist *u_pipe1.u_ped.*]
set evt0a [find_macro $bank_master *u_pipe0.u_evta.*]
set evt0b [find_macro $bank_master *u_pipe0.u_evtb.*]
set evt1a [find_macro $bank_master *u_pipe1.u_evta.*]
set evt1b [find_macro $bank_master *u_pipe1.u_evtb.*]

lassign [macro_size $thr0] thr_width thr_height
lassign [macro_size $ped0] ped_width ped_height
lassign [macro_size $evt0a] evt_width evt_height

# Pipeline tables at the west end of the north and south edges. Pipeline 1
# mirrors pipeline 0 and leaves room below for the lane 2 and 3 pad nets.
set table_gap 20
set pad_net_room 40
set ped_left [expr {$core_left + $thr_width + $table_gap}]
place_sram $thr0 $core_left [expr {$core_top - $thr_height}] R0
place_sram $ped0 $ped_left [expr {$core_top - $ped_height}] R0
place_sram $thr1 $core_left [expr {$core_bottom + $pad_net_room}] MX
place_sram $ped1 $ped_left [expr {$core_bottom + $pad_net_room}] MX

# Event banks in the east column, each pipeline's pair level with it and
# every bank facing a channel of its own. Stacked SRAMs with 40 um
# channels failed global routing on this kit, so channels are 80 um.
# Pipeline 1's lower bank keeps the same room below for the lane 3 pads.
set channel 80
set evt_left [expr {$core_right - $evt_width}]
set evt0a_bottom [expr {$core_top - $evt_height}]
set evt0b_bottom [expr {$evt0a_bottom - $channel - $evt_height}]
set evt1b_bottom [expr {$core_bottom + $pad_net_room}]
set evt1a_bottom [expr {$evt1b_bottom + $evt_height + $channel}]
place_sram $evt0a $evt_left $evt0a_bottom R0
place_sram $evt0b $evt_left $evt0b_bottom R0
place_sram $evt1a $evt_left $evt1a_bottom MX
place_sram $evt1b $evt_left $evt1b_bottom MX

# Keep logic out of the bank channels, where the readout nets pass. A
# soft blockage leaves room for buffers that timing repair adds later.
foreach inst [list $evt0a $evt0b] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] \
    [expr {[$box yMin] - [ord::microns_to_dbu $channel]}] [$box xMax] [$box yMin]]
  $blockage setSoft
}
foreach inst [list $evt1a $evt1b] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] \
    [$box xMax] [expr {[$box yMax] + [ord::microns_to_dbu $channel]}]]
  $blockage setSoft
}
