# Reset assertion through the flops' clear and preset arcs, in mode func, on
# a sign-off run's layout and parasitics at one corner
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

# Refusal setting
# RESET_TREE_DERATE slows the late delays of both reset trees (the bypass
# mux and the buffers and inverters from it to the clear pins). It stands
# for a tree that the layout left slower than signed off, which this check
# must catch.
proc reset_tree {mux} {
  set cells [list $mux]
  set drivers [get_pins -of_objects $mux -filter "direction == output"]
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell liberty_cell]
        if {$master eq "" || !([get_property $master is_buffer] || [get_property $master is_inverter])} {
          continue
        }
        if {[lsearch -exact $cells $cell] < 0} {
          lappend cells $cell
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  return $cells
}
if {[info exists ::env(RESET_TREE_DERATE)] && $::env(RESET_TREE_DERATE) ne ""} {
  set derate $::env(RESET_TREE_DERATE)
  if {![string is double -strict $derate]} {
    fail "RESET_TREE_DERATE '$derate' is not a number"
  }
  foreach reset {core sys} {
    set tree [reset_tree $bypass($reset)]
    set_timing_derate -late -cell_delay $derate $tree
    puts [format "%s reset tree: %d cells derated late by %s" $reset [llength $tree] $derate]
  }
}

# Clear and preset arcs
# The timer follows RESET_B to Q and SET_B to Q only with this variable set.
# A path through a clear pin alone can be a plain recovery or removal
# check, so every path must also pass an output of a flop with such a pin.
if {![info exists ::sta_preset_clear_arcs_enabled]} {
  fail "the timer has no sta_preset_clear_arcs_enabled"
}
set sta_preset_clear_arcs_enabled 1
set clear_pins [concat [get_pins -quiet -hierarchical */RESET_B] [get_pins -quiet -hierarchical */SET_B]]
if {[llength $clear_pins] == 0} {
  fail "no RESET_B or SET_B pins"
}
set clear_outputs [get_pins -of_objects [get_cells -of_objects $clear_pins] -filter "direction == output"]
set through [list -through $clear_pins -through $clear_outputs]

set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
  fail "no SRAM macros"
}
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
puts [format "%d clear and preset pins on %d cells, %d macros with %d input pins" \
  [llength $clear_pins] [llength [get_cells -of_objects $clear_pins]] [llength $macros] [llength $macro_pins]]

# Path classes
# A class with a clock takes only registers of that clock, not ports or
# macros.
set classes {
  macro     {macro pins}                  {}
  core_sys  {core reset to sys_clk regs}  sys_clk
  sys_core  {sys reset to core_clk regs}  core_clk
  all       {all through the arcs}        {}
}
set from(macro) {}
set to(macro) [list -to $macro_pins]
set from(core_sys) [list -from $stage2(core)]
set to(core_sys) [list -to [get_clocks sys_clk]]
set from(sys_core) [list -from $stage2(sys)]
set to(sys_core) [list -to [get_clocks core_clk]]
set from(all) {}
set to(all) {}

if {[info exists ::env(OUT)]} {
  set table [open $::env(OUT) w]
  puts $table "check\tclass\tendpoint\tstartpoint\tclock\tslack_ns"
}
set failures {}
puts [format "\n%-5s %-28s %9s %9s  %s" check class endpoints worst_ns "endpoint / startpoint"]
foreach {check delay} {setup max hold min} {
  foreach {class label clock} $classes {
    set paths [find_timing_paths -path_delay $delay {*}$from($class) {*}$through {*}$to($class) \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    set count 0
    foreach path $paths {
      if {[catch {
        set endpoint [get_property $path endpoint]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set end_clock [get_property $path endpoint_clock]
        set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
      } message]} {
        fail "cannot read a $check path of $label: $message"
      }
      set end [get_full_name $endpoint]
      if {$clock ne ""} {
        if {$end_clock ne $clock || [get_property $endpoint is_port]} {
          continue
        }
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
          continue
        }
      }
      if {![string is double -strict $slack]} {
        fail "$check slack '$slack' of $label at $end"
      }
      incr count
      if {[info exists table]} {
        puts $table [format "%s\t%s\t%s\t%s\t%s\t%.4f" $check $class $end $start $end_clock $slack]
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $end $start $endpoint]
      }
    }
    if {$count == 0} {
      lappend failures "no $check path of $label"
      puts [format "%-5s %-28s %9d %9s" $check $label 0 -]
      continue
    }
    lassign $worst slack end start
    puts [format "%-5s %-28s %9d %9.3f  %s" $check $label $count $slack $end]
    puts [format "%-5s %-28s %9s %9s  from %s" "" "" "" "" $start]
    set worst_path($check,$class) $worst
    if {$slack < 0} {
      lappend failures [format "%s %s slack %.3f ns at %s (from %s)" $label $check $slack $end $start]
    }
  }
}
if {[info exists table]} {
  close $table
}

# Worst paths in full
# The slack is read back from each report, so that the figures above and
# the printed paths are known to be the same path.
foreach {check delay} {setup max hold min} {
  foreach {class label clock} $classes {
    if {![info exists worst_path($check,$class)]} {
      continue
    }
    lassign $worst_path($check,$class) slack end start endpoint
    puts "\n$label, worst $check"
    sta::redirect_string_begin
    report_checks -path_delay $delay {*}$from($class) {*}$through -to $endpoint \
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
