# Floorplan, scan and spare cell targets held against a placed or routed layout
#   openroad -exit -no_init scripts/check_floorplan.tcl
# Inputs from the environment: DEF, FLOW_CONFIG, LEF_FILES (technology LEF first),
# UTILIZATION_TARGET and UTILIZATION_TOLERANCE (percent and points), and
# ECO_PATCH, the metal-only patch whose spare lines name the spares in use

set fails 0
proc fail {msg} {
  global fails
  puts "FAIL $msg"
  incr fails
}
proc pass {msg} {
  puts "ok   $msg"
}

foreach name {DEF FLOW_CONFIG LEF_FILES UTILIZATION_TARGET UTILIZATION_TOLERANCE} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment variable $name is not set"
    exit 1
  }
}
foreach name {UTILIZATION_TARGET UTILIZATION_TOLERANCE} {
  if {![string is double -strict $::env($name)]} {
    puts "FAIL $name is not a number: '$::env($name)'"
    exit 1
  }
}

# Spares that a patch puts to use
set patch ""
set named {}
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  set patch $::env(ECO_PATCH)
  if {[catch {open $patch} file]} {
    puts "FAIL cannot read the patch $patch"
    exit 1
  }
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[lindex $words 0] eq "spare" && [llength $words] == 2} {
      dict set named [string map {"\\" ""} [lindex $words 1]] 1
    }
  }
  close $file
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Core outline and utilization
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set die [$block getDieArea]
if {abs($core_w - $core_h) > 1.0} {
  fail "core is not square: $core_w x $core_h um"
} else {
  pass "core square, [format %.1f $core_w] um"
}
set margin [expr {([um [$die dx]] - $core_w) / 2.0}]
if {abs($margin - 360.0) > 3.0} {
  fail "die margin [format %.1f $margin] um per side, plan 360 um"
} else {
  pass "die = core + 720 um"
}

set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macros {}
set pads {}
set flops {}
set spares {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set class [$master getType]
  if {$class eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match "PAD*" $class]} {
    lappend pads $inst
  } elseif {[string match "CORE*" $class] && ![string match "*fill*" [$master getName]] && ![string match "*decap*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match "spare_*" [$inst getName]]} {
      lappend spares $inst
      set spare_area [expr {$spare_area + $area}]
      if {[dict exists $named [$inst getName]] && [string match "sg13g2_*df*" [$master getName]]} {
        lappend flops $inst
      }
    } elseif {[string match "sg13g2_*df*" [$master getName]]} {
      lappend flops $inst
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
set without_spares [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ($core_w * $core_h)}]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set figure "utilization [format %.2f $utilization]% with spares ([format %.2f $without_spares]% without)"
if {abs($utilization - $target) > $tolerance} {
  fail "$figure against $target% +- $tolerance"
} else {
  pass "$figure, target $target% +- $tolerance"
}

# Pads on their sides
set side_of_port {
  adc0_data west adc1_data west adc2_data south adc3_data south
  out_data east out_valid east out_sof east tok_in east tok_out east
  core_clk north sys_clk north core_rst_n north sys_rst_n north cmd_in north
  busy north chip_id north scan_en north test_mode north
}
proc pad_side {inst} {
  global block
  set box [$inst getBBox]
  set die [$block getDieArea]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list west [expr {$cx - [$die xMin]}]] \
    [list east [expr {[$die xMax] - $cx}]] \
    [list south [expr {$cy - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $cy}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

set io_pads 0
array set per_side {north 0 south 0 east 0 west 0}
array set supply_side {}
foreach inst $pads {
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_IOPad*" $master]} {
    continue
  }
  incr io_pads
  set side [pad_side $inst]
  incr per_side($side)
  if {$master eq "sg13g2_IOPadVdd" || $master eq "sg13g2_IOPadVss"} {
    lappend supply_side($side) $master
    continue
  }
  set pad_net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad_net [[$iterm getNet] getName]
    }
  }
  if {$pad_net eq ""} {
    continue
  }
  regsub {\[.*$} $pad_net "" port
  set want [dict get $side_of_port $port]
  if {$want ne $side} {
    fail "pad of $pad_net on the $side edge, plan $want"
  }
}
if {$io_pads != 72} {
  fail "$io_pads pads, plan 72"
} else {
  pass "72 pads"
}
foreach side {north south east west} {
  if {$per_side($side) != 18} {
    fail "$per_side($side) pads on the $side edge, plan 18"
  }
  if {![info exists supply_side($side)] || [lsort $supply_side($side)] ne {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    fail "the $side edge lacks its one core VDD/VSS pair"
  }
}

# Macros: long side horizontal, rows and column of the plan
set core_cx [expr {([$core xMin] + [$core xMax]) / 2}]
set core_cy [expr {([$core yMin] + [$core yMax]) / 2}]
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, plan 8"
}
set banks {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name in $orient, plan R0 or MX"
  }
  set box [$inst getBBox]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match "*pipe0*u_ped*" $name] || [string match "*pipe0*u_thr*" $name]} {
    if {$cy < $core_cy || $orient ne "R0"} {
      fail "$name not in the north row in R0"
    }
  } elseif {[string match "*pipe1*u_ped*" $name] || [string match "*pipe1*u_thr*" $name]} {
    if {$cy > $core_cy || $orient ne "MX"} {
      fail "$name not in the south row in MX"
    }
    if {[um [expr {[$box yMin] - [$core yMin]}]] < 40.0} {
      fail "$name leaves less than 40 um below it"
    }
  } elseif {[string match "*u_evt*" $name]} {
    if {[$box xMin] < $core_cx} {
      fail "$name not in the east column"
    }
    lappend banks [list [$box yMin] [$box yMax] $name]
  } else {
    fail "$name is not a macro of the plan"
  }
}
set banks [lsort -integer -index 0 $banks]
for {set i 1} {$i < [llength $banks]} {incr i} {
  set gap [um [expr {[lindex $banks $i 0] - [lindex $banks [expr {$i - 1}] 1]}]]
  if {$gap < 80.0 - 0.01} {
    fail "channel of [format %.1f $gap] um below [lindex $banks $i 2], plan 80 um"
  }
}

# Keep-outs: no standard cell within the halo of a macro
set halo_um 10.0
set halo [expr {int($halo_um * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE"} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside the $halo_um um keep-out of a macro"
} else {
  pass "macro keep-outs clear"
}

# Scan: every flop a scan flop, four chains from the ADC pads to the bus muxes
set plain 0
foreach inst $flops {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain flops are not scan flops"
} elseif {$patch ne ""} {
  pass "[llength $flops] flops besides the unused spares, all scan flops"
} else {
  pass "[llength $flops] flops besides the spares, all scan flops"
}

# The next element of a chain on a net: a scan input, a lockup latch, the
# output mux, or a buffer or inverter that repair put on the way
proc scan_sink {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      return $iterm
    }
    if {$pin eq "D" && [string match "sg13g2_dl*" $master]} {
      return $iterm
    }
    if {$pin eq "A1" && [string match "*g_scan_out*" [$inst getName]]} {
      return $iterm
    }
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      lappend buffers [$inst findITerm X]
    } elseif {[string match "sg13g2_inv_*" $master]} {
      lappend buffers [$inst findITerm Y]
    }
  }
  foreach out $buffers {
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set sink [scan_sink [$out getNet]]
    if {$sink ne ""} {
      return $sink
    }
  }
  return ""
}
set lengths {}
array set on_chain {}
for {set k 0} {$k < 4} {incr k} {
  set start ""
  foreach inst $pads {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "adc${k}_data\[0\]"} {
        set start $inst
      }
    }
  }
  if {$start eq ""} {
    fail "no pad for the scan input of chain $k"
    continue
  }
  set net [[$start findITerm p2c] getNet]
  set length 0
  set ended 0
  while {$length < 100000} {
    set sink [scan_sink $net]
    if {$sink eq ""} {
      break
    }
    set inst [$sink getInst]
    if {[string match "*g_scan_out*" [$inst getName]]} {
      set ended 1
      break
    }
    if {[string match "spare_*" [$inst getName]] && ![dict exists $named [$inst getName]]} {
      fail "spare flop [$inst getName] sits on chain $k"
    } elseif {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      incr length
      set on_chain([$inst getName]) 1
    }
    set out [$inst findITerm Q]
    set net [$out getNet]
  }
  if {!$ended} {
    fail "chain $k does not reach its output mux ($length flops traced)"
  } else {
    pass "chain $k: $length flops"
    lappend lengths $length
  }
}
if {[llength $lengths] == 4} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 2} {
    fail "chains unbalanced: $lengths"
  }
  if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
    set off ""
    foreach inst $flops {
      if {![info exists on_chain([$inst getName])]} {
        set off ", [$inst getName] is on none"
        break
      }
    }
    fail "chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] flops$off"
  }
}

# Spare cells
# Groups of the grid and of the control units, and the master of each
# label. Tie labels end in an index (tielo0, tielo1). A control unit may
# have more groups, numbered from 2 (cfg2). The flop stands in the grid
# groups of a checkerboard and in every control group. The table repeats
# the plan's mix on purpose: a change to the spare stage alone must fail.
set spare_groups {}
set flop_groups {}
set grid_columns 6
set grid_rows 6
set config_text ""
foreach file $::env(FLOW_CONFIG) {
  set config [open $file]
  append config_text [read $config] "\n"
  close $config
}
if {[regexp {export\s+SPARE_GRID\s*\??=\s*(\d+)\s+(\d+)} $config_text -> grid_columns grid_rows]} {
  puts "     spare grid $grid_columns x $grid_rows from the flow settings"
}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    lappend spare_groups "r${row}c${column}"
    if {($row + $column) % 2 == 0} {
      lappend flop_groups "r${row}c${column}"
    }
  }
}
set control_groups {cmd cfg trig evt mbist clk rstcore rstsys}
lappend spare_groups {*}$control_groups
lappend flop_groups {*}$control_groups
set spare_plan {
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
set tie_fanout 8

# Names and masters
array set group_cells {}
array set per_master {}
set ties {}
set gates {}
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  incr per_master($master)
  if {[regexp {^spare_(cmd|cfg|trig|evt|mbist)([2-5])_[^_]+$} $name -> unit extra]
      && "$unit$extra" ni $spare_groups} {
    lappend spare_groups "$unit$extra"
    lappend flop_groups "$unit$extra"
  }
  if {![regexp {^spare_([^_]+)_([^_]+)$} $name -> group label] || $group ni $spare_groups} {
    fail "spare $name is in no planned group"
    continue
  }
  lappend group_cells($group) $inst
  if {[regexp {^tie(lo|hi)[0-9]+$} $label -> level]} {
    set want "sg13g2_tie$level"
    lappend ties $inst
  } elseif {[dict exists $spare_plan $label]} {
    set want [dict get $spare_plan $label]
    lappend gates [list $inst $label]
  } else {
    fail "spare $name has no planned label"
    continue
  }
  if {$master ne $want} {
    fail "spare $name is $master, planned $want"
  }
}
foreach group $spare_groups {
  if {![info exists group_cells($group)]} {
    fail "spare group $group is missing"
    continue
  }
  set names [lmap inst $group_cells($group) {$inst getName}]
  foreach {label master} $spare_plan {
    set found [expr {"spare_${group}_$label" in $names}]
    if {$label eq "flop" && $group ni $flop_groups} {
      if {$found} {
        fail "spare group $group has a flop, planned none"
      }
    } elseif {!$found} {
      fail "spare group $group lacks its $label"
    }
  }
}
set masters {}
foreach master [lsort [array names per_master]] {
  lappend masters "$master $per_master($master)"
}
puts [format "     spares: %d groups, %d cells, %.0f um2, %.2f%% of the %d placed cells (%.2f%% of their area)" \
  [array size group_cells] [llength $spares] $spare_area [expr {100.0 * [llength $spares] / max($cell_count, 1)}] \
  $cell_count [expr {100.0 * $spare_area / max($cell_area, 1.0)}]]
puts "     spare masters: [expr {[llength $masters] > 0 ? [join $masters {, }] : "none"}]"

# Tie nets and their loads
array set tie_level {}
set most_loads 0
set empty_ties 0
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      fail "spare tie [$inst getName] has an open output"
      incr empty_ties
      continue
    }
    set net [$iterm getNet]
    set tie_level([$net getName]) [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "high" : "low"}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set most_loads [expr {max($most_loads, $loads)}]
    if {$loads > $tie_fanout} {
      fail "spare tie net [$net getName] has $loads loads, at most $tie_fanout"
    } elseif {$loads == 0} {
      fail "spare tie net [$net getName] has no load left"
      incr empty_ties
    }
  }
}
if {$most_loads <= $tie_fanout && $empty_ties == 0} {
  pass "[array size tie_level] spare tie nets, at most $most_loads loads each"
}

# Inputs of unused spares
# A used spare has its inputs on logic after the change that used it, so
# only the spares with an open output must sit on their ties. With a patch
# given, its spare lines alone say which spares are used.
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match "spare_*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set used {}
foreach gate $gates {
  lassign $gate inst label
  set name [$inst getName]
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
  }
  if {$patch ne ""} {
    if {[dict exists $named $name] && !$loaded} {
      fail "spare $name is named as used in $patch, but its output drives nothing"
    } elseif {$loaded && ![dict exists $named $name]} {
      fail "spare $name drives logic, but $patch does not name it as used"
    }
    set loaded [dict exists $named $name]
  }
  if {$loaded} {
    lappend used $name
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "spare $name pin $pin is open"
    } elseif {![info exists tie_level([$net getName])]} {
      if {$pin eq "CLK" && [clock_net $net]} {
        fail "spare flop $name has its CLK on clock net [$net getName]"
      } else {
        fail "spare $name pin $pin is on [$net getName], not on a spare tie"
      }
    } elseif {$label eq "flop" && $tie_level([$net getName]) ne "low"} {
      fail "spare flop $name pin $pin is tied high, planned low"
    }
  }
}
if {[llength $used] > 0} {
  puts "     spares used: [llength $used] ([join $used {, }])"
} else {
  puts "     spares used: none"
}
set spare_names [lmap inst $spares {$inst getName}]
foreach name [dict keys $named] {
  if {$name ni $spare_names} {
    fail "$patch names $name, which is no spare of this layout"
  }
}

# Reach of the groups
# Every logic cell has a group centre within 300 um Manhattan distance,
# and every cell of a control unit one within 200 um.
set centres {}
foreach group [array names group_cells] {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $group_cells($group) {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $group_cells($group)]
  lappend centres [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set reach {"logic cells" {300.0 0 0 -1.0 {} {}}}
foreach unit {cmd cfg trig evt mbist} {
  dict set reach "cells of u_core.u_$unit" {200.0 0 0 -1.0 {} {}}
}
if {[llength $centres] == 0} {
  fail "no spare groups to measure their reach"
} else {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match "spare_*" $name] || [string match "*fill*" [$master getName]]
        || [string match "*decap*" [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set nearest {}
    foreach centre $centres {
      lassign $centre group centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $group]
      }
    }
    lassign $nearest distance group
    set distance [um $distance]
    set kinds [list "logic cells"]
    if {[regexp {^u_core\.u_(cmd|cfg|trig|evt|mbist)\.} $name -> unit]} {
      lappend kinds "cells of u_core.u_$unit"
    }
    foreach kind $kinds {
      lassign [dict get $reach $kind] bound count beyond worst worst_cell worst_group
      incr count
      if {$distance > $bound} {
        incr beyond
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_cell $name
        set worst_group $group
      }
      dict set reach $kind [list $bound $count $beyond $worst $worst_cell $worst_group]
    }
  }
  dict for {kind figures} $reach {
    lassign $figures bound count beyond worst worst_cell worst_group
    set figure "worst [format %.1f $worst] um from $worst_cell to spare group $worst_group"
    if {$worst_cell eq ""} {
      fail "no $kind to measure the reach of the spare groups"
    } elseif {$beyond > 0} {
      fail "$beyond of $count $kind lie beyond [format %.0f $bound] um of a spare group, $figure"
    } else {
      pass "$count $kind within [format %.0f $bound] um of a spare group, $figure"
    }
  }
}

# Routing layers in the flow settings
set text $config_text
if {![regexp {export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> top] || $top ne "Metal5"} {
  fail "signal routing does not stop at Metal5"
} else {
  pass "signals on Metal5 and below"
}
if {![regexp {export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> bottom] || $bottom ni {Metal1 Metal2}} {
  fail "lowest signal layer is not Metal1 or Metal2"
}

if {$fails > 0} {
  puts "floorplan check: $fails failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
