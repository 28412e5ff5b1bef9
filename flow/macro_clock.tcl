# Early clock for the event banks
# The 1,024-word bank's slow-corner read takes about 7.3 ns, more than a
# core period leaves after the read register's setup, so each bank's clock
# pins (A_CLK and A_BIST_CLK, one net) get a buffer of their own fed from
# higher up the tree. Of the levels that arrive at most MACRO_CLOCK_ADVANCE
# ns ahead of the tree, the one nearest the leaf that leaves the read
# MACRO_READ_MARGIN ns of setup slack is taken, else the one with the most
# read slack. The enables' setups at the bank pay for it, and the register
# paths into them have room.
# A level is only taken if the buffer's load delays the level's own sinks
# by at most MACRO_CLOCK_LOAD_COST ns. The tree builder balances short
# branches with small buffers, and a bank hung on one of those slows its
# whole branch, which once pushed the core_clk skew past 0.6 ns.

set block [ord::get_db_block]
set db [ord::get_db]
set max_advance $::env(MACRO_CLOCK_ADVANCE)
set read_margin $::env(MACRO_READ_MARGIN)
set load_cost $::env(MACRO_CLOCK_LOAD_COST)
set buffer_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival { inst_name pin_name } {
  return [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
}

# Worst setup slack through the bank's data outputs, and at its inputs
proc bank_slack { inst_name direction } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == $direction"] {
    if { [get_property $pin is_clock] } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == 1e9 } {
    utl::error FLW 965 "$inst_name: no timed $direction pin."
  }
  return $worst
}

# Latest arrival at the input pins of a net, the bank's buffer left out
proc sink_arrival { net skip_inst } {
  set latest -1e9
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if { [get_full_name [get_cells -of_objects $pin]] eq $skip_inst } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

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
  # The tree builder may hang A_BIST_CLK on another leaf; both pins go
  # to the new buffer, fed from A_CLK's branch
  set leaf_net [[$bank findITerm A_CLK] getNet]
  set start [pin_arrival $name A_CLK]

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

  # Each level above the leaf in turn, through buffers only
  set levels {}
  set net $leaf_net
  while { $net ne "NULL" } {
    estimate_parasitics -placement
    set sinks_before [sink_arrival $net [$buffer getName]]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set advance [expr {$start - [pin_arrival $name A_CLK]}]
    set read [bank_slack $name output]
    set inputs [bank_slack $name input]
    set delay [expr {[sink_arrival $net [$buffer getName]] - $sinks_before}]
    utl::info FLW 963 [format "%s: from %s, %.3f ns early, read slack %.3f ns, input slack %.3f ns, sinks %.3f ns later." \
      $name [$net getName] $advance $read $inputs $delay]
    if { $advance <= $max_advance && $delay <= $load_cost } {
      lappend levels [list $net $advance $read]
    }
    [$buffer findITerm A] disconnect
    set above [buffer_above $net]
    if { $above eq "NULL" } {
      break
    }
    set net [[$above findITerm A] getNet]
  }
  if { [llength $levels] == 0 } {
    utl::error FLW 966 "$name: no level within $max_advance ns of the tree that its load delays by at most $load_cost ns."
  }
  set chosen {}
  foreach level [lsort -real -index 1 $levels] {
    if { [lindex $level 2] >= $read_margin } {
      set chosen $level
      break
    }
  }
  if { $chosen eq {} } {
    set chosen [lindex [lsort -real -decreasing -index 2 $levels] 0]
  }
  lassign $chosen best_net best_advance best_read
  [$buffer findITerm A] connect $best_net
  $buffer setDoNotTouch 1
  incr index
  utl::info FLW 964 [format "%s: clock from %s, %.3f ns early, read slack %.3f ns." \
    $name [$best_net getName] $best_advance $best_read]
}
estimate_parasitics -placement
