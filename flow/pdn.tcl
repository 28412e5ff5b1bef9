# Power grid: TopMetal1/TopMetal2 ring and straps, Metal1 rails, Metal5 over the SRAMs

# Supply pins of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 lines over 5 um wide that run side by side for
# more than 50 um must keep 5 um apart (TM2.bR), in the ring as well.
# VSS is the inner ring; the ties to the supply pads (pad_feeds.tcl)
# depend on that order.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10 -spacings 5 \
  -core_offsets 5 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6 -pitch 80 -offset 40 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6 -pitch 80 -offset 40 -extend_to_core_ring
# Each rail reaches TopMetal1 through a via stack four cuts wide, which
# leaves the Metal2 to Metal5 tracks under the rest of the strap free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids. Metal5 straps cross the Metal4 supply pins. Most VDD! pins
# are stubs within 39 um of the pin edge (47 um on the two-port), below
# VDDARRAY!, so one VDD/VSS pair lands in that band and the rest repeat
# over the array. No strap runs over the pin channel; a strap may reach a
# few microns past the side of a macro to meet a TopMetal1 strap.
set strap_width 4
set pin_band {
  RM_IHPSG13_1P_256x16_c2_bm_bist 39
  RM_IHPSG13_1P_512x32_c2_bm_bist 39
  RM_IHPSG13_1P_1024x32_c2_bm_bist 39
  RM_IHPSG13_2P_256x16_c2_bm_bist 47
}
dict for {master band} $pin_band {
  if { [[ord::get_db] findMaster $master] eq "NULL" } {
    continue
  }
  set height [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]]
  set pitch [expr {0.8 * $band}]

  # R0: pins at the bottom, VSS then VDD upwards from the pin edge. The
  # offset places a strap's centre line.
  define_pdn_grid -name ${master}_R0 -macro -cells $master -orient R0 -grid_over_boundary
  add_pdn_stripe -grid ${master}_R0 -layer Metal5 -width $strap_width -pitch $pitch \
    -offset [expr {0.3 * $band}] -starts_with GROUND
  add_pdn_connect -grid ${master}_R0 -layers {Metal4 Metal5}
  add_pdn_connect -grid ${master}_R0 -layers {Metal5 TopMetal1}

  # MX: pins at the top, the same pair mirrored
  set first_vdd [expr {$height - 0.7 * $band}]
  define_pdn_grid -name ${master}_MX -macro -cells $master -orient MX -grid_over_boundary
  add_pdn_stripe -grid ${master}_MX -layer Metal5 -width $strap_width -pitch $pitch \
    -offset [expr {fmod($first_vdd, $pitch)}] -starts_with POWER
  add_pdn_connect -grid ${master}_MX -layers {Metal4 Metal5}
  add_pdn_connect -grid ${master}_MX -layers {Metal5 TopMetal1}
}
