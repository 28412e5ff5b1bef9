# Early clock for the event banks
# The 1,024-word bank's slow-corner read takes about 7.3 ns, more than a
# core period leaves after the read register's setup, so each bank's clock
# pins (A_CLK and A_BIST_CLK, one net) get a buffer of their own fed from
# higher up the tree, MACRO_CLOCK_ADVANCE ns ahead of where the tree put
# them. The enables' setups at the bank pay for it, and the register paths
# into them have room.

set block [ord::get_db_block]
set db [ord::get_db]
set advance $::env(MACRO_CLOCK_ADVANCE)
set buffer_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival { inst_name pin_name } {
  return [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
}

# The buffer in front of a clock net, if its driver is one
proc buffer_above { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  if { ![get_property $cell is_buffer] } {
    return NULL
  }
  return $inst
}

proc connect_clock_pins { inst net } {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(EVENT_SRAM) } {
    lappend banks $inst
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 961 "[llength $banks] event banks, not 4."
}

set index 0
foreach bank $banks {
  set name [$bank getName]
  set leaf_net [[$bank findITerm A_CLK] getNet]
  if { [[$bank findITerm A_BIST_CLK] getNet] ne $leaf_net } {
    utl::error FLW 962 "$name: A_BIST_CLK is not on the A_CLK net."
  }
  set start [pin_arrival $name A_CLK]
  set target [expr {$start - $advance}]

  # A buffer at the bank's clock pin, its own net to both pins
  set clock_box [[$bank findITerm A_CLK] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_bank_$index"]
  set bank_net [odb::dbNet_create $block "[$buffer getName]_out"]
  $bank_net setSigType CLOCK
  [$buffer findITerm X] connect $bank_net
  connect_clock_pins $bank $bank_net
  # Placed on the pin; the legalization after repair moves it out of the macro
  $buffer setLocation [$clock_box xMin] [$clock_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  # Feed it from the level above the leaf whose arrival at the bank is
  # nearest the target, going up through buffers only
  set best_net NULL
  set best_error 1e9
  set net $leaf_net
  while { $net ne "NULL" } {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival $name A_CLK]
    set error [expr {abs($arrival - $target)}]
    utl::info FLW 963 [format "%s: from %s, %.3f ns (tree %.3f, target %.3f)." \
      $name [$net getName] $arrival $start $target]
    if { $error < $best_error } {
      set best_error $error
      set best_net $net
      set best_arrival $arrival
    }
    [$buffer findITerm A] disconnect
    set above [buffer_above $net]
    if { $above eq "NULL" } {
      break
    }
    set net [[$above findITerm A] getNet]
  }
  [$buffer findITerm A] connect $best_net
  incr index
  utl::info FLW 964 [format "%s: clock from %s, %.3f ns against %.3f ns on the tree." \
    $name [$best_net getName] $best_arrival $start]
}
estimate_parasitics -placement
