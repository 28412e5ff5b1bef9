# Reset assertion from the synchronizers through the reset nets, in mode
# func, on a sign-off run's layout and parasitics at one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "run"}]

proc fail {message} {
  puts "RESET ASSERTION TIMING FAIL: $::corner: $message"
  exit 1
}

# Inputs
foreach name {LIBS RUN SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set sdc constraints/func.sdc
foreach file [concat $::env(LIBS) [list $::env(RUN)/layout/final.odb $::env(SPEF) $sdc]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
if {[catch {source [file join [file dirname [info script]] read_run.tcl]} message]} {
  fail "cannot read the run: $message"
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# Synchronizers
foreach reset {core sys} {
  set stage2($reset) {}
  foreach cell [get_cells -quiet u_${reset}_rst_sync.stage2_n*] {
    if {[llength [get_pins -quiet -of_objects $cell -filter is_register_clock]] > 0} {
      lappend stage2($reset) $cell
    }
  }
  set bypass($reset) [get_cells -quiet u_${reset}_rst_sync.u_bypass.u_cell]
  if {[llength $stage2($reset)] != 1 || [llength $bypass($reset)] != 1} {
    fail "u_${reset}_rst_sync has [llength $stage2($reset)] stage2_n flops and [llength $bypass($reset)] bypass cells, not 1 and 1"
  }
}

# Refusal: a clear pin on the reset
# CLEAR_PIN_REFUSED names cells by a pattern. The clear pin of the first of
# them, by name, moves from its tie cell to the core reset net, as in a
# netlist that still used the clear pins.
if {[info exists ::env(CLEAR_PIN_REFUSED)] && $::env(CLEAR_PIN_REFUSED) ne ""} {
  set victims {}
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet $::env(CLEAR_PIN_REFUSED)/RESET_B]] {
    lappend victims [list [get_full_name $cell] $cell]
  }
  if {[llength $victims] == 0} {
    fail "no cell $::env(CLEAR_PIN_REFUSED) with a RESET_B pin"
  }
  set victim [sta::sta_to_db_inst [lindex [lsort -index 0 $victims] 0 1]]
  set mux [sta::sta_to_db_inst $bypass(core)]
  set reset_net [[$mux findITerm X] getNet]
  set clear [$victim findITerm RESET_B]
  $clear disconnect
  $clear connect $reset_net
  puts "refusal: [$victim getName]/RESET_B moved to net [$reset_net getName]"
}

# Refusal: a clock gate that the reset does not open
# CLOCK_GATE_REFUSED names a clock gate cell whose enable pin is cut loose,
# so that its registers would get no clock edge in reset.
if {[info exists ::env(CLOCK_GATE_REFUSED)] && $::env(CLOCK_GATE_REFUSED) ne ""} {
  set gate [get_cells -quiet $::env(CLOCK_GATE_REFUSED)]
  if {[llength $gate] != 1 || [llength [get_pins -quiet -of_objects $gate -filter "name == GATE"]] != 1} {
    fail "no clock gate $::env(CLOCK_GATE_REFUSED) with a GATE pin"
  }
  set gate [sta::sta_to_db_inst $gate]
  [$gate findITerm GATE] disconnect
  puts "refusal: [$gate getName]/GATE disconnected"
}

# Clear and preset pins
# Every register takes its reset at D, so each clear or preset pin must be
# held by a tie cell. A driver with an input pin is reported with the cell.
set clear_pins [concat [get_pins -quiet -hierarchical */RESET_B] [get_pins -quiet -hierarchical */SET_B]]
if {[llength $clear_pins] == 0} {
  fail "no RESET_B or SET_B pins"
}
set failures {}
set driven 0
foreach pin $clear_pins {
  set net [get_nets -quiet -of_objects $pin]
  set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
  set tied 0
  if {[llength $drivers] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    set cell [get_cells -of_objects $drivers]
    set tied [expr {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 0}]
  }
  if {!$tied} {
    incr driven
    if {$driven <= 20} {
      lappend failures "[get_full_name $pin] is not held by a tie cell"
    }
  }
}
puts [format "%d clear and preset pins, %d not held by a tie cell" [llength $clear_pins] $driven]
if {$driven > 20} {
  lappend failures "[expr {$driven - 20}] more clear or preset pins are not held by a tie cell"
}

# The clear arcs stay enabled, so that a path through a clear pin that the
# count above missed still shows in the classes below.
if {![info exists ::sta_preset_clear_arcs_enabled]} {
  fail "the timer has no sta_preset_clear_arcs_enabled"
}
set sta_preset_clear_arcs_enabled 1

# Path classes
# Each reset is followed from its stage2_n flop through the bypass mux to
# every endpoint, which falls into one class: registers of the reset's own
# clock, registers of the other clock, clock gate enables, macro pins or
# ports. The own clock's registers must be reached. These are ordinary
# paths, whose slack the sign-off's timing judges in every mode and corner,
# so the slacks here are figures for the record and fail nothing.
set own(core) core_clk
set own(sys) sys_clk
set other(core) sys_clk
set other(sys) core_clk
set classes {}
foreach reset {core sys} {
  foreach {kind label} [list own "$reset reset to $own($reset) regs" other "$reset reset to $other($reset) regs"                           gate "$reset reset to clock gates" macro "$reset reset to macro pins" port "$reset reset to ports"] {
    lappend classes $reset,$kind $label
  }
}
proc endpoint_kind {reset endpoint end_clock} {
  if {[get_property $endpoint is_port]} {
    return port
  }
  set ref [get_property [get_cells -of_objects $endpoint] ref_name]
  if {[string match RM_IHPSG13_* $ref]} {
    return macro
  }
  if {[string match *lgcp* $ref]} {
    return gate
  }
  if {$end_clock eq $::own($reset)} {
    return own
  }
  if {$end_clock eq $::other($reset)} {
    return other
  }
  return unknown
}

if {[info exists ::env(OUT)]} {
  set table [open $::env(OUT) w]
  puts $table "check\tclass\tendpoint\tstartpoint\tclock\tslack_ns"
}
puts [format "\n%-5s %-34s %9s %9s  %s" check class endpoints worst_ns "endpoint / startpoint"]
foreach {check delay} {setup max hold min} {
  foreach reset {core sys} {
    set out_pin [get_pins -of_objects $bypass($reset) -filter "direction == output"]
    set paths [find_timing_paths -path_delay $delay -from $stage2($reset) -through $out_pin \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach {class label} $classes {
      set count($class) 0
    }
    foreach path $paths {
      if {[catch {
        set endpoint [get_property $path endpoint]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set end_clock [get_property $path endpoint_clock]
        set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
      } message]} {
        fail "cannot read a $check path of the $reset reset: $message"
      }
      set end [get_full_name $endpoint]
      set kind [endpoint_kind $reset $endpoint $end_clock]
      if {$kind eq "unknown"} {
        lappend failures "$check path of the $reset reset ends at $end on clock $end_clock, in no class"
        continue
      }
      if {![string is double -strict $slack]} {
        fail "$check slack '$slack' of the $reset reset at $end"
      }
      set class $reset,$kind
      incr count($class)
      if {$check eq "setup"} {
        set reached($reset,$end) 1
      }
      if {[info exists table]} {
        puts $table [format "%s\t%s\t%s\t%s\t%s\t%.4f" $check $class $end $start $end_clock $slack]
      }
      if {![info exists worst_path($check,$class)] || $slack < [lindex $worst_path($check,$class) 0]} {
        set worst_path($check,$class) [list $slack $end $start $endpoint $reset]
      }
    }
    foreach {class label} $classes {
      if {![string match $reset,* $class]} {
        continue
      }
      if {$count($class) == 0} {
        puts [format "%-5s %-34s %9d %9s" $check $label 0 -]
        if {[string match *,own $class]} {
          lappend failures "no $check path of $label"
        }
        continue
      }
      lassign $worst_path($check,$class) slack end start
      puts [format "%-5s %-34s %9d %9.3f  %s" $check $label $count($class) $slack $end]
      puts [format "%-5s %-34s %9s %9s  from %s" "" "" "" "" $start]
    }
  }
}
if {[info exists table]} {
  close $table
}

# Clock gates in front of reset registers
# A register takes its reset only at a clock edge, so every clock gate
# between a register that the reset reaches and its clock root must have
# the same reset in its enable. Each register's clock is traced back
# through buffers and inverters, gate by gate.
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}
set gates_checked 0
foreach reset {core sys} {
  set closed {}
  foreach key [array names reached $reset,*] {
    set end [string range $key [string length $reset,] end]
    set cell [get_cells -quiet -of_objects [get_pins -quiet $end]]
    if {$cell eq "" || [llength [get_pins -quiet -of_objects $cell -filter is_register_clock]] == 0} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter is_register_clock]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [clock_driver $pin]
      if {[llength $driver] != 1} {
        break
      }
      set driver_cell [get_cells -of_objects $driver]
      set ref [get_property $driver_cell ref_name]
      set master [get_property $driver_cell liberty_cell]
      if {[string match *lgcp* $ref]} {
        set gate_name [get_full_name $driver_cell]
        if {![info exists gate_seen($reset,$gate_name)]} {
          set gate_seen($reset,$gate_name) 1
          incr gates_checked
          set enable [get_pins -of_objects $driver_cell -filter "direction == input && name == GATE"]
          if {![info exists reached($reset,[get_full_name $enable])]} {
            lappend closed "$gate_name (in front of [get_full_name $cell])"
          }
        }
        set pin [get_pins -of_objects $driver_cell -filter "direction == input && name == CLK"]
        continue
      }
      if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
        set pin [get_pins -of_objects $driver_cell -filter "direction == input"]
        continue
      }
      break
    }
  }
  foreach gate [lrange $closed 0 19] {
    lappend failures "the $reset reset does not open clock gate $gate"
  }
  if {[llength $closed] > 20} {
    lappend failures "[expr {[llength $closed] - 20}] more clock gates are not opened by the $reset reset"
  }
}
puts [format "%d clock gates in front of reset registers checked" $gates_checked]
if {$gates_checked == 0} {
  lappend failures "no clock gate in front of a reset register"
}

# Worst paths in full
# The slack is read back from each report, so that the figures above and
# the printed paths are known to be the same path.
foreach {check delay} {setup max hold min} {
  foreach {class label} $classes {
    if {![info exists worst_path($check,$class)]} {
      continue
    }
    lassign $worst_path($check,$class) slack end start endpoint reset
    set out_pin [get_pins -of_objects $bypass($reset) -filter "direction == output"]
    puts "\n$label, worst $check"
    sta::redirect_string_begin
    report_checks -path_delay $delay -from $stage2($reset) -through $out_pin -to $endpoint \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
    set report [sta::redirect_string_end]
    puts $report
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> reported]} {
      lappend failures "cannot parse the $check report of $label at $end"
    } elseif {abs($reported - $slack) > 0.0015} {
      lappend failures [format "%s %s report gives %.3f ns at %s, the path %.3f ns" $label $check $reported $end $slack]
    }
  }
}

foreach failure $failures {
  puts "RESET ASSERTION TIMING FAIL: $corner: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "RESET ASSERTION TIMING PASS"
