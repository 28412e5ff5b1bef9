# Scan stitching by location after global placement: four chains of equal
# length, each from adc{k}_data[0] to the test input of the mux on out_data[k]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

# Pad nets at the chain ends; the bond pads share the pad net
proc port_pad { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "pad" && [string match PAD_* [[$inst getMaster] getType]] } {
      return $inst
    }
  }
  utl::error FLW 931 "No pad on $port."
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock roots are the outputs of the two clock muxes
proc mux_output { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_mux2_2" && [string match $pattern [$inst getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  utl::error FLW 932 "No clock mux matches $pattern."
}
set ::clock_roots [list [mux_output *core_clk_mux*] core [mux_output *sys_clk_mux*] sys]

# Walks back from a clock pin through buffers, inverters and clock gates.
proc clock_domain { flop } {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [dict exists $::clock_roots $net] } {
      return [dict get $::clock_roots $net]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 933 "[$flop getName] is on neither clock tree."
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
set flops [dict create core {} sys {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] ne "NULL" } {
    set domain [clock_domain $inst]
    dict lappend flops $domain $inst
    dict set domain_of $inst $domain
  }
}

# Buffers and inverters that repair put on a net are looked through
proc is_buffer { inst } {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [$master findMTerm A] ne "NULL"
                && [llength [$master getMTerms]] <= 5 && [$inst findITerm B] eq "NULL"
                && ([$inst findITerm X] ne "NULL" || [$inst findITerm Y] ne "NULL")}]
}

proc source_of { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

proc sinks_of { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [$inst findITerm X]
      if { $output eq "NULL" } {
        set output [$inst findITerm Y]
      }
      lappend sinks {*}[sinks_of [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A synchronizer's first stage takes data from the other domain or a pad
# and feeds only its second stage. The second stage follows it in the
# chain, so that no chain ends on a first stage.
set second_stage [dict create]
dict for {inst domain} $domain_of {
  set data_source [source_of [[$inst findITerm D] getNet]]
  if { $data_source eq "NULL" } {
    continue
  }
  set source [$data_source getInst]
  set from_pad [string match PAD* [[$source getMaster] getType]]
  set from_other [expr {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain}]
  if { !$from_pad && !$from_other } {
    continue
  }
  set sinks [sinks_of [[$inst findITerm Q] getNet]]
  if { [llength $sinks] != 1 } {
    continue
  }
  set sink [lindex $sinks 0]
  set next [$sink getInst]
  if { [[$sink getMTerm] getName] eq "D" && [dict exists $domain_of $next]
       && [dict get $domain_of $next] eq $domain } {
    dict set second_stage $inst $next
  }
}

# Serpentine order, top to bottom in bands of ten rows
set band [ord::microns_to_dbu 37.8]
proc serpentine_key { inst band } {
  lassign [center $inst] x y
  set row [expr {-$y / $band}]
  if { $row % 2 } {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

# lsort is stable, so sort by x first and then by band
proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[serpentine_key $inst $band] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc split_even { items count } {
  set parts {}
  set total [llength $items]
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# Each chain takes a quarter of each domain, sys_clk flops first
set sys_parts [split_even [serpentine [dict get $flops sys] $band] $chain_count]
set core_parts [split_even [serpentine [dict get $flops core] $band] $chain_count]

set followers [dict values $second_stage]
proc with_second_stages { part second_stage followers } {
  set ordered {}
  foreach inst $part {
    if { [lsearch -exact $followers $inst] >= 0 } {
      continue
    }
    lappend ordered $inst
    if { [dict exists $second_stage $inst] } {
      lappend ordered [dict get $second_stage $inst]
    }
  }
  return $ordered
}

set chains {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set sys_part [with_second_stages [lindex $sys_parts $k] $second_stage $followers]
  set core_part [with_second_stages [lindex $core_parts $k] $second_stage $followers]
  lappend chains [list $sys_part $core_part]
}

# Nets and new cells
proc output_net { inst } {
  set q [$inst findITerm Q]
  if { [$q getNet] eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc place_beside { new_inst inst } {
  set location [$inst getLocation]
  $new_inst setLocation [lindex $location 0] [lindex $location 1]
  $new_inst setPlacementStatus PLACED
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set latch_count 0
set lengths {}

for { set k 0 } { $k < $chain_count } { incr k } {
  lassign [lindex $chains $k] sys_part core_part
  set chain_in [[port_pad adc${k}_data\[0\]] findITerm p2c]
  set previous_net [$chain_in getNet]
  set previous_flop NULL
  set previous_domain ""

  foreach inst [concat $sys_part $core_part] {
    set domain [dict get $domain_of $inst]

    # Lockup latch where the chain leaves one clock tree for the other:
    # transparent while the launching clock is low, so the capturing flop
    # sees the old value whatever the skew between the trees.
    if { $previous_domain ne "" && $domain ne $previous_domain } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$k"]
      set tie_net [odb::dbNet_create $block "scan_lockup_hi_$k"]
      set latch_net [odb::dbNet_create $block "scan_lockup_q_$k"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      place_beside $latch $previous_flop
      place_beside $tie $previous_flop
      set previous_net $latch_net
      incr latch_count
    }

    set scan_in [$inst findITerm SCD]
    if { [$scan_in getNet] ne "NULL" } {
      $scan_in disconnect
    }
    $scan_in connect $previous_net
    set previous_net [output_net $inst]
    set previous_flop $inst
    set previous_domain $domain
  }

  # The chain end replaces the tie on the test input of the output mux.
  # The mux is found by name, because timing-driven placement may have
  # put a buffer between it and the pad.
  set mux [$block findInst "g_scan_out\[$k\].u_mux.u_cell"]
  if { $mux eq "NULL" } {
    utl::error FLW 936 "No scan output mux for out_data\[$k\]."
  }
  set test_input [$mux findITerm A1]
  set old_net [$test_input getNet]
  $test_input disconnect
  if { $old_net ne "NULL" && [llength [$old_net getITerms]] == 1 } {
    set tie_cell [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $old_net
  }
  $test_input connect $previous_net

  lappend lengths [expr {[llength $sys_part] + [llength $core_part]}]
}

# scan_en tree: groups of eight neighbouring enables, level by level, so
# that every scan enable and clock gate test enable hangs on a buffer
proc enable_tree { source_net buffer_master band } {
  set block [ord::get_db_block]
  set fanout 8
  set sinks {}
  foreach iterm [$source_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set level 0
  set buffers 0
  while { [llength $sinks] > $fanout } {
    set by_inst [dict create]
    foreach iterm $sinks {
      dict set by_inst [$iterm getInst] $iterm
    }
    set ordered {}
    foreach inst [serpentine [dict keys $by_inst] $band] {
      lappend ordered [dict get $by_inst $inst]
    }
    set next {}
    for { set first 0 } { $first < [llength $ordered] } { incr first $fanout } {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set name "scan_en_tree_${level}_[expr {$first / $fanout}]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [center [$iterm getInst]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr buffers
    }
    set sinks $next
    incr level
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $source_net
  }
  return [list $level $buffers]
}

set scan_enable [[[port_pad scan_en] findITerm p2c] getNet]
$scan_enable setDoNotTouch 0
lassign [enable_tree $scan_enable [$db findMaster sg13g2_buf_4] $band] tree_levels tree_buffers
utl::info FLW 935 "scan_en tree of $tree_levels levels and $tree_buffers buffers."

# Supplies of the new latches, ties and buffers
global_connect

utl::info FLW 930 "Scan chains of $lengths flops, [dict size $second_stage] synchronizer pairs kept together, $latch_count lockup latches."
dict for {first second} $second_stage {
  utl::info FLW 934 "Synchronizer [$first getName] is followed by [$second getName]."
}
