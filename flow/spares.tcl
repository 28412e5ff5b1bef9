# Spare cell groups for metal-only fixes
# A regular grid of groups over the rows, and one more group at each
# control unit and at the clock and reset roots. Made after scan stitching,
# so that no spare flop joins a chain, and legalized by detailed placement.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Group mix
# Each entry is a label and a master. All spare inputs are tied: the
# NAND2, AOI21 and OAI21 inputs high, the rest low, which holds a spare
# flop in reset with its clock low. A tie net takes at most 8 pins,
# Liberty's fanout limit. The flop is the largest spare, so the grid
# groups carry one in a checkerboard and every control group has one.
set spare_mix {
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  buf sg13g2_buf_4
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  mux sg13g2_mux2_1
  xor sg13g2_xor2_1
  flop sg13g2_sdfrbpq_1
}
set tie_high_masters {sg13g2_nand2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
set tie_fanout 8

# Grid pitch
# Six by six over the core, so that every logic cell has a group within
# 300 um of Manhattan distance. A point that falls on a macro or its halo
# moves out of it by the shortest way.
set grid_columns 6
set grid_rows 6
if { [info exists ::env(SPARE_GRID)] } {
  lassign $::env(SPARE_GRID) grid_columns grid_rows
}
set group_half_width [expr {int(20.0 * $dbu)}]
set group_half_height [expr {int(10.0 * $dbu)}]
# The floorplan's macro halo of 10 um
set halo [expr {int(10.0 * $dbu)}]

# Hooks are sourced inside a procedure, so the procedures below share
# these two through the global namespace.
set ::spare_keepouts {}
set ::spare_bounds [list [expr {[$core xMin] + $group_half_width}] [expr {[$core yMin] + $group_half_height}] \
                         [expr {[$core xMax] - $group_half_width}] [expr {[$core yMax] - $group_half_height}]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list \
      [expr {[$box xMin] - $halo - $group_half_width}] [expr {[$box yMin] - $halo - $group_half_height}] \
      [expr {[$box xMax] + $halo + $group_half_width}] [expr {[$box yMax] + $halo + $group_half_height}]]
  }
}

proc clear_of_macros { x y } {
  lassign $::spare_bounds low_x low_y high_x high_y
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::spare_keepouts {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set best {}
        foreach option [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                             [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
          lassign $option distance new_x new_y
          if { $new_x < $low_x || $new_x > $high_x || $new_y < $low_y || $new_y > $high_y } {
            continue
          }
          if { $best eq "" || $distance < [lindex $best 0] } {
            set best $option
          }
        }
        if { $best eq "" } {
          utl::error FLW 964 "Spare point ($x, $y) cannot leave a macro's keep-out."
        }
        lassign $best distance x y
        set moved 1
      }
    }
    if { !$moved } {
      return [list $x $y]
    }
  }
  utl::error FLW 961 "No place clear of the macros near spare point ($x, $y)."
}

proc mean_point { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set groups {}
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lappend groups "r${row}c${column}" [clear_of_macros $x $y] [expr {($row + $column) % 2 == 0}]
  }
}

# Control groups
# One group at the mean place of each control unit's cells, and at the
# clock root muxes and reset synchronizers.
set control_units {
  cmd {u_core.u_cmd.*}
  cfg {u_core.u_cfg.*}
  trig {u_core.u_trig.*}
  evt {u_core.u_evt.*}
  mbist {u_core.u_mbist.*}
  clk {u_core_clk_mux* u_sys_clk_mux*}
  rstcore {u_core_rst_sync.*}
  rstsys {u_sys_rst_sync.*}
}
set unit_cells {}
foreach {label patterns} $control_units {
  set centres {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if { [llength $centres] == 0 } {
    utl::error FLW 962 "No cells of control unit $label ($patterns)."
  }
  dict set unit_cells $label $centres
  lappend groups $label [clear_of_macros {*}[mean_point $centres]] 1
}

# A control unit wider than one group's reach gets more groups. Each goes
# at the mean place of the cells around the one that lies farthest from
# every group, until all lie within 170 um. The floorplan check holds
# them to 200 um once placed and repaired.
set reach [expr {170.0 * $dbu}]
foreach label {cmd cfg trig evt mbist} {
  for {set extra 2} {$extra <= 5} {incr extra} {
    set farthest {}
    set far {}
    foreach centre [dict get $unit_cells $label] {
      lassign $centre x y
      set nearest {}
      foreach {group point with_flop} $groups {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $reach } {
        lappend far $centre
        if { $farthest eq "" || $nearest > [lindex $farthest 0] } {
          set farthest [list $nearest $x $y]
        }
      }
    }
    if { $farthest eq "" } {
      break
    }
    lassign $farthest distance far_x far_y
    set cluster {}
    foreach centre $far {
      if { abs([lindex $centre 0] - $far_x) + abs([lindex $centre 1] - $far_y) <= $reach } {
        lappend cluster $centre
      }
    }
    lappend groups "$label$extra" [clear_of_macros {*}[mean_point $cluster]] 1
  }
}

# Rows by their lower edge, for orientation
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_origin [$core yMin]

proc tie_net { group kind index } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name "spare_${group}_${kind}${index}"
  set net [odb::dbNet_create $block $name]
  set master [$db findMaster [expr {$kind eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set tie [odb::dbInst_create $block $master "spare_${group}_tie${kind}${index}"]
  [$tie findITerm [expr {$kind eq "hi" ? "L_HI" : "L_LO"}]] connect $net
  $tie setDoNotTouch 1
  return [list $tie $net]
}

# Groups
# Cells of a group go in two rows from the group's point, left to right,
# and the detailed placer legalizes them with the rest.
set cell_count 0
set spare_area 0
foreach {group point with_flop} $groups {
  lassign $point x y
  set placed {}
  set ties {lo {} hi {}}
  set loads {lo 0 hi 0}
  set nets {lo {} hi {}}
  foreach {label master_name} $spare_mix {
    if { $label eq "flop" && !$with_flop } {
      continue
    }
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_${label}"]
    lappend placed $inst
    set kind [expr {$master_name in $tie_high_masters ? "hi" : "lo"}]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [dict get $loads $kind] % $tie_fanout == 0 } {
        set index [llength [dict get $ties $kind]]
        lassign [tie_net $group $kind $index] tie net
        dict lappend ties $kind $tie
        dict set nets $kind $net
        lappend placed $tie
      }
      $iterm connect [dict get $nets $kind]
      dict incr loads $kind
    }
    if { $master_name ne "sg13g2_sdfrbpq_1" } {
      $inst setDoNotTouch 1
    }
  }

  set row_y [expr {$row_origin + int(($y - $row_origin) / $row_height) * $row_height}]
  set start_x [expr {[$core xMin] + int(($x - $group_half_width - [$core xMin]) / $site_width) * $site_width}]
  set cursor $start_x
  set line 0
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if { $cursor + $width > $start_x + 2 * $group_half_width } {
      incr line
      set cursor $start_x
    }
    set cell_y [expr {$row_y + $line * $row_height}]
    if { [info exists row_orient($cell_y)] } {
      $inst setOrient $row_orient($cell_y)
    }
    $inst setLocation $cursor $cell_y
    $inst setPlacementStatus PLACED
    incr cursor $width
    incr cell_count
    set spare_area [expr {$spare_area + double($width) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
  utl::info FLW 963 [format "Spare group %s at (%.1f, %.1f) um, %d cells." \
    $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $placed]]
}

global_connect
utl::info FLW 960 [format "%d spare groups, %d spare cells, %.0f um2." \
  [expr {[llength $groups] / 3}] $cell_count $spare_area]
