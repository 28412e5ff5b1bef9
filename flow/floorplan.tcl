# Pad ring: 18 pads a side, corners, fillers and bond pads

set block [ord::get_db_block]

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows, inside the bond pads and the seal ring offset
set pad_length 180
set bond_pad 70
set seal_ring_offset 70
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bond_pad + $seal_ring_offset}]

# Finds a pad by the port on its pad pin. A supply pad is named by its
# master, and each use takes the next pad of that master on the side.
proc pad_instance { entry side } {
  global taken_pads
  set block [ord::get_db_block]
  if { [string match sg13g2_IOPad* $entry] } {
    set candidates {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq $entry && [string match *_${side}* [$inst getName]] } {
        lappend candidates [$inst getName]
      }
    }
    foreach name [lsort $candidates] {
      if { [lsearch -exact $taken_pads $name] < 0 } {
        lappend taken_pads $name
        return [$block findInst $name]
      }
    }
    utl::error FLW 903 "No $entry left on the $side side."
  }
  set net [[$block findBTerm $entry] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "pad" && [string match PAD_* [[$inst getMaster] getType]] } {
      return $inst
    }
  }
  utl::error FLW 901 "No pad found for $entry."
}
set ::taken_pads {}

proc is_supply_pad { inst } {
  return [string equal [[$inst getMaster] getType] PAD_POWER]
}

# Places one side in order, 80 um apart (PAD_PITCH on a larger die), with a 5 um gap on each side of a
# supply pad. The kit's supply pads break its rules where they abut another
# pad, so every such gap gets an I/O filler.
proc place_side { row side entries } {
  set pads {}
  foreach entry $entries {
    lappend pads [pad_instance $entry $side]
  }
  if { [llength $pads] != 18 } {
    utl::error FLW 902 "$side side has [llength $pads] pads, not 18."
  }

  set gap 5
  set width 80
  if { [info exists ::env(PAD_PITCH)] } {
    set width $::env(PAD_PITCH)
  }
  set offsets {}
  set position 0
  set previous_supply 0
  foreach inst $pads {
    set supply [is_supply_pad $inst]
    if { [llength $offsets] > 0 && ($supply || $previous_supply) } {
      incr position $gap
    }
    lappend offsets $position
    incr position $width
    set previous_supply $supply
  }

  # Centre the group between the corner cells
  foreach candidate [[ord::get_db_block] getRows] {
    if { [$candidate getName] eq $row } {
      set row_box [$candidate getBBox]
    }
  }
  if { $side eq "north" || $side eq "south" } {
    set row_start [ord::dbu_to_microns [$row_box xMin]]
    set row_length [ord::dbu_to_microns [expr {[$row_box xMax] - [$row_box xMin]}]]
  } else {
    set row_start [ord::dbu_to_microns [$row_box yMin]]
    set row_length [ord::dbu_to_microns [expr {[$row_box yMax] - [$row_box yMin]}]]
  }
  set start [expr {$row_start + round(($row_length - $position) / 2.0)}]

  foreach inst $pads offset $offsets {
    place_pad -row $row -location [expr {$start + $offset}] [$inst getName]
  }
}

# West and east run bottom to top, north and south left to right
proc bus { name width } {
  set bits {}
  for { set b 0 } { $b < $width } { incr b } {
    lappend bits "$name\[$b\]"
  }
  return $bits
}

place_side IO_WEST west [concat \
  [lreverse [bus adc1_data 8]] sg13g2_IOPadVss sg13g2_IOPadVdd [bus adc0_data 8]]

place_side IO_SOUTH south [concat \
  [bus adc2_data 8] sg13g2_IOPadVdd sg13g2_IOPadVss [bus adc3_data 8]]

place_side IO_NORTH north [concat \
  sg13g2_IOPadIOVdd sg13g2_IOPadIOVss [bus chip_id 4] core_rst_n \
  sg13g2_IOPadVdd core_clk sys_clk sg13g2_IOPadVss \
  sys_rst_n cmd_in busy scan_en test_mode sg13g2_IOPadIOVss sg13g2_IOPadIOVdd]

place_side IO_EAST east [concat \
  sg13g2_IOPadIOVdd sg13g2_IOPadIOVss tok_out [bus out_data 5] \
  sg13g2_IOPadVss sg13g2_IOPadVdd [lrange [bus out_data 8] 5 7] \
  out_valid out_sof tok_in sg13g2_IOPadIOVss sg13g2_IOPadIOVdd]

# Corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside each pad
set pad_cells {}
set signal_pad_pins {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { [string match PAD* $type] && $type ne "PAD_SPACER" } {
    lappend pad_cells [$inst getName]
    if { [$inst findITerm pad] ne "NULL" } {
      lappend signal_pad_pins "[$inst getName]/pad"
    }
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $pad_cells

# Signal ports on their pads' pad pins, moved down to Metal5 since no
# signal may rise above it. The bond pads share the pad nets, so pins
# placed over them are dropped.
place_io_terminals -allow_non_top_layer [get_pins $signal_pad_pins]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set pad_box [[pad_instance [$bterm getName] any] getBBox]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if { [$box xMin] >= [$pad_box xMin] && [$box xMax] <= [$pad_box xMax]
           && [$box yMin] >= [$pad_box yMin] && [$box yMax] <= [$pad_box yMax] } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    foreach rect $boxes {
      set new_pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $new_pin $metal5 {*}$rect
      $new_pin setPlacementStatus FIRM
    }
  }
}

remove_io_rows
