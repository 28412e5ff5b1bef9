# Core supply feeds: the ring joins the pads at the four VDD and four VSS pads only

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set ::tie_cut [$tech findVia TopVia2EWNS]

# Tie geometry is given along the pad row and across it, counted from the
# pad's inner edge towards the core (negative inside the pad). The pads
# carry VSS 2 to 20 um and VDD 22 to 40 um inside that edge on
# TopMetal1, and the VDD pad also has VDD on TopMetal2 at 23.5 to 38.5 um.
# The ring holds VDD 20 to 30 um and VSS 5 to 15 um out from the core.
proc um { value } {
  return [ord::microns_to_dbu $value]
}

proc pad_side { inst } {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  if { [$box yMin] >= [$core yMax] } { return north }
  if { [$box yMax] <= [$core yMin] } { return south }
  if { [$box xMax] <= [$core xMin] } { return west }
  return east
}

# Die rectangle of a span along the row (die units) and across it (um)
proc tie_rect { inst along_min along_max across_min across_max } {
  set box [$inst getBBox]
  set a0 [um $across_min]
  set a1 [um $across_max]
  switch [pad_side $inst] {
    north { return [list $along_min [expr {[$box yMin] - $a1}] $along_max [expr {[$box yMin] - $a0}]] }
    south { return [list $along_min [expr {[$box yMax] + $a0}] $along_max [expr {[$box yMax] + $a1}]] }
    west  { return [list [expr {[$box xMax] + $a0}] $along_min [expr {[$box xMax] + $a1}] $along_max] }
    east  { return [list [expr {[$box xMin] - $a1}] $along_min [expr {[$box xMin] - $a0}] $along_max] }
  }
}

proc core_gap { inst } {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  switch [pad_side $inst] {
    north { return [ord::dbu_to_microns [expr {[$box yMin] - [$core yMax]}]] }
    south { return [ord::dbu_to_microns [expr {[$core yMin] - [$box yMax]}]] }
    west  { return [ord::dbu_to_microns [expr {[$core xMin] - [$box xMax]}]] }
    east  { return [ord::dbu_to_microns [expr {[$box xMin] - [$core xMax]}]] }
  }
}

proc overlaps { rect x0 y0 x1 y1 } {
  lassign $rect a0 b0 a1 b1
  return [expr {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1}]
}

# Places a tie of the given width along the pad, as near its middle as
# the straps of the other net on the same layers allow.
proc tie_position { inst width pieces other_net } {
  set box [$inst getBBox]
  set vertical [expr {[lsearch {north south} [pad_side $inst]] >= 0}]
  if { $vertical } {
    set low [expr {[$box xMin] + [um 8]}]
    set high [expr {[$box xMax] - [um 8] - [um $width]}]
  } else {
    set low [expr {[$box yMin] + [um 8]}]
    set high [expr {[$box yMax] - [um 8] - [um $width]}]
  }
  set clearance [um 3]
  set middle [expr {($low + $high) / 2}]
  set best ""
  for { set start $low } { $start <= $high } { incr start [um 1] } {
    set free 1
    foreach piece $pieces {
      lassign $piece layer across_min across_max
      lassign [tie_rect $inst [expr {$start - $clearance}] \
        [expr {$start + [um $width] + $clearance}] $across_min $across_max] x0 y0 x1 y1
      foreach swire [$other_net getSWires] {
        foreach shape [$swire getWires] {
          if { ![$shape isVia] && [$shape getTechLayer] eq $layer
               && [overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $x0 $y0 $x1 $y1] } {
            set free 0
          }
        }
      }
    }
    if { $free && ($best eq "" || abs($start - $middle) < abs($best - $middle)) } {
      set best $start
    }
  }
  if { $best eq "" } {
    utl::error FLW 941 "No room for a supply tie on [$inst getName]."
  }
  return $best
}

# Cut areas of the grid's own TopVia2 arrays, where the ring meets its
# straps. A tie over such a crossing leaves out the cuts that would come
# closer to them than the cut spacing.
set ::grid_cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getBlockVia]
      }
      if { [[$via getTopLayer] getName] eq "TopMetal2" } {
        set enclosure [um 0.5]
        lappend ::grid_cuts [list [expr {[$shape xMin] + $enclosure}] [expr {[$shape yMin] + $enclosure}] \
          [expr {[$shape xMax] - $enclosure}] [expr {[$shape yMax] - $enclosure}]]
      }
    }
  }
}

proc add_vias { swire rect } {
  global tie_cut
  lassign $rect x0 y0 x1 y1
  set pitch [um 1.96]
  set margin [um 1.2]
  set reach [um [expr {0.45 + 1.06}]]
  for { set x [expr {$x0 + $margin}] } { $x <= $x1 - $margin } { incr x $pitch } {
    for { set y [expr {$y0 + $margin}] } { $y <= $y1 - $margin } { incr y $pitch } {
      set clear 1
      foreach cut $::grid_cuts {
        if { [overlaps $cut [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        odb::dbSBox_create $swire $tie_cut $x $y STRIPE
      }
    }
  }
}

set tie_width 20
set ties 0
foreach {net_name other_name master} {VDD VSS sg13g2_IOPadVdd VSS VDD sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    set gap [core_gap $inst]
    set across_side [expr {[lsearch {north south} [pad_side $inst]] >= 0}]

    # VDD leaves its pad on TopMetal2 and runs to the outer ring, which is
    # TopMetal2 on north and south and needs vias on east and west.
    if { $net_name eq "VDD" } {
      set pieces [list [list $topmetal2 -30 [expr {$gap - 20}]]]
      set start [tie_position $inst $tie_width $pieces $other]
      set end [expr {$start + [um $tie_width]}]
      odb::dbSBox_create $swire $topmetal2 {*}[tie_rect $inst $start $end -30 [expr {$gap - 20}]] STRIPE
      if { !$across_side } {
        add_vias $swire [tie_rect $inst $start $end [expr {$gap - 30}] [expr {$gap - 20}]]
      }
      incr ties
      continue
    }

    # VSS leaves on TopMetal1. On north and south it crosses the VDD ring
    # below on TopMetal1; on east and west, where the ring is TopMetal1, a
    # short stub steps up to TopMetal2 before the VDD ring.
    if { $across_side } {
      set pieces [list [list $topmetal1 -11 [expr {$gap - 5}]]]
      set start [tie_position $inst $tie_width $pieces $other]
      set end [expr {$start + [um $tie_width]}]
      odb::dbSBox_create $swire $topmetal1 {*}[tie_rect $inst $start $end -11 [expr {$gap - 5}]] STRIPE
    } else {
      set pieces [list [list $topmetal1 -11 [expr {$gap - 33}]] \
                       [list $topmetal2 [expr {$gap - 40}] [expr {$gap - 5}]]]
      set start [tie_position $inst $tie_width $pieces $other]
      set end [expr {$start + [um $tie_width]}]
      odb::dbSBox_create $swire $topmetal1 {*}[tie_rect $inst $start $end -11 [expr {$gap - 33}]] STRIPE
      odb::dbSBox_create $swire $topmetal2 {*}[tie_rect $inst $start $end [expr {$gap - 40}] [expr {$gap - 5}]] STRIPE
      add_vias $swire [tie_rect $inst $start $end [expr {$gap - 40}] [expr {$gap - 33}]]
    }
    add_vias $swire [tie_rect $inst $start $end [expr {$gap - 15}] [expr {$gap - 5}]]
    incr ties
  }
}
utl::info FLW 940 "Core ring tied to $ties supply pads."

# VDD and VSS ports on the supply pads, where the bond pads land
proc bond_edge { pad bond } {
  set pad_box [$pad getBBox]
  set bond_box [$bond getBBox]
  set depth [um 3]
  if { [$bond_box xMin] >= [$pad_box xMin] && [$bond_box xMax] <= [$pad_box xMax] } {
    if { [$bond_box yMax] <= [$pad_box yMin] } {
      set edge [$pad_box yMin]
      return [list [$bond_box xMin] $edge [$bond_box xMax] [expr {$edge + $depth}]]
    }
    set edge [$pad_box yMax]
    return [list [$bond_box xMin] [expr {$edge - $depth}] [$bond_box xMax] $edge]
  }
  if { [$bond_box xMax] <= [$pad_box xMin] } {
    set edge [$pad_box xMin]
    return [list $edge [$bond_box yMin] [expr {$edge + $depth}] [$bond_box yMax]]
  }
  set edge [$pad_box xMax]
  return [list [expr {$edge - $depth}] [$bond_box yMin] $edge [$bond_box yMax]]
}

foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    set bond [$block findInst "IO_BOND_[$inst getName]"]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal2 {*}[bond_edge $inst $bond]
    $bpin setPlacementStatus FIRM
  }
}
