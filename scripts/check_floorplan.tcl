# Floorplan and scan targets held against a placed layout
#   openroad -exit -no_init scripts/check_floorplan.tcl
# Inputs from the environment: PLACED_DEF, FLOW_CONFIG, LEF_FILES (technology LEF first)

set fails 0
proc fail {msg} {
  global fails
  puts "FAIL $msg"
  incr fails
}
proc pass {msg} {
  puts "ok   $msg"
}

foreach name {PLACED_DEF FLOW_CONFIG LEF_FILES} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment variable $name is not set"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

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
set macro_area 0.0
set macros {}
set pads {}
set flops {}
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
    if {[string match "sg13g2_*df*" [$master getName]]} {
      lappend flops $inst
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
set target 52.0
set tolerance 6.0
if {abs($utilization - $target) > $tolerance} {
  fail "utilization [format %.1f $utilization]% against $target% +- $tolerance"
} else {
  pass "utilization [format %.1f $utilization]%"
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
} else {
  pass "[llength $flops] flops, all scan flops"
}

# The next element of a chain on a net: a scan input, a lockup latch, the
# output mux, or a buffer that repair put on the way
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
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set out [$inst findITerm X]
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
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      incr length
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
    fail "chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] flops"
  }
}

# Routing layers in the flow settings
set config [open $::env(FLOW_CONFIG)]
set text [read $config]
close $config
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
