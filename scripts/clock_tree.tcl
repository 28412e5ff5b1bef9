# Clock insertion delay and skew from the clock pads, by corner and mode
#   openroad -exit -no_init scripts/clock_tree.tcl
# Inputs from the environment: DEF, LEF_FILES, LIB_FILES_SLOW, LIB_FILES_FAST,
# SDC_FUNC, SDC_SHIFT, and optionally SPEF_SLOW, SPEF_FAST and REPORT_DIR

set insertion_limit 3.5
set skew_limit 0.6
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set corners {slow fast}
set modes {func shift}
set trees {core_clk sys_clk}

foreach name {DEF LEF_FILES LIB_FILES_SLOW LIB_FILES_FAST SDC_FUNC SDC_SHIFT} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment variable $name is not set"
    exit 1
  }
}

# Corner and mode runs
# Each corner and mode gets an openroad process of its own, because
# latencies of several corners in one session were seen to mix. The four
# run side by side on one thread each.
if {![info exists ::env(CLOCK_TREE_CORNER)]} {
  set script [file normalize [info script]]
  set runs {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CLOCK_TREE_CORNER) $corner
      set ::env(CLOCK_TREE_MODE) $mode
      set channel [open "|[list [info nameofexecutable] -exit -no_init -threads 1 $script] 2>@1" r]
      lappend runs [list $corner $mode $channel]
    }
  }
  unset ::env(CLOCK_TREE_CORNER) ::env(CLOCK_TREE_MODE)

  set rows {}
  set fails 0
  foreach run $runs {
    lassign $run corner mode channel
    set log [read $channel]
    set status [catch {close $channel}]
    if {[info exists ::env(REPORT_DIR)]} {
      file mkdir $::env(REPORT_DIR)
      set file [open [file join $::env(REPORT_DIR) clock_tree_${mode}_${corner}.log] w]
      puts -nonewline $file $log
      close $file
    }
    set found 0
    foreach line [split $log "\n"] {
      if {[string match "ROW *" $line]} {
        lappend rows [lrange $line 1 end]
        incr found
      } elseif {[string match "FAIL *" $line] || [string match "NOTE *" $line]} {
        puts "$line ($mode, $corner)"
        if {[string match "FAIL *" $line]} {
          incr fails
        }
      }
    }
    if {$status || $found != [llength $trees]} {
      puts "FAIL the $mode run at the $corner corner did not finish; its last lines:"
      puts [join [lrange [split [string trimright $log] "\n"] end-14 end] "\n"]
      incr fails
    }
  }

  # Table and limits
  puts ""
  puts [format "%-6s %-6s %-9s %-9s %6s %7s %7s %7s %7s %7s  %s" \
          mode corner tree clock sinks buffers min mean max skew result]
  foreach row $rows {
    lassign $row mode corner tree clock built sinks buffers minimum mean maximum
    set skew [expr {$maximum - $minimum}]
    set result ok
    if {!$built} {
      set result "no tree"
    } else {
      set over {}
      if {$maximum > $insertion_limit} {
        lappend over insertion
      }
      if {$skew > $skew_limit} {
        lappend over skew
      }
      if {[llength $over] > 0} {
        set result "[join $over { and }] over"
        incr fails
      }
    }
    puts [format "%-6s %-6s %-9s %-9s %6d %7d %7.3f %7.3f %7.3f %7.3f  %s" \
            $mode $corner $tree $clock $sinks $buffers $minimum $mean $maximum $skew $result]
  }
  puts "Figures in ns from the clock pad pin, against $insertion_limit ns of insertion and $skew_limit ns of skew"
  puts ""

  # Between the trees
  # The offset is the sys_clk mean less the core_clk mean. The spread runs
  # over every pin of one clock, both trees in shift, and takes a latch at
  # its opening edge, as the sign-off's clock skew figure does. The lockup
  # latches open on the falling edge, which leaves the pad later than the
  # rising one, so they set the latest pin. Neither figure has a limit.
  set spreads {}
  set means {}
  foreach row $rows {
    lassign $row mode corner tree clock built sinks buffers minimum mean maximum \
      early early_pin late late_pin
    dict set means $mode $corner $tree $mean
    set key [list $mode $corner $clock]
    if {[dict exists $spreads $key]} {
      lassign [dict get $spreads $key] first first_pin last last_pin
      if {$early < $first} {
        set first $early
        set first_pin $early_pin
      }
      if {$late > $last} {
        set last $late
        set last_pin $late_pin
      }
      dict set spreads $key [list $first $first_pin $last $last_pin]
    } else {
      dict set spreads $key [list $early $early_pin $late $late_pin]
    }
  }
  puts [format "%-6s %-6s %-9s %7s %7s %7s %7s  %s" mode corner clock offset first last spread "first and last pin"]
  dict for {key spread} $spreads {
    lassign $key mode corner clock
    lassign $spread first first_pin last last_pin
    set offset "      -"
    if {[dict size [dict get $means $mode $corner]] == [llength $trees]} {
      set offset [format %+7.3f [expr {[dict get $means $mode $corner sys_clk] - [dict get $means $mode $corner core_clk]}]]
    }
    puts [format "%-6s %-6s %-9s %7s %7.3f %7.3f %7.3f  %s, %s" $mode $corner $clock $offset \
            $first $last [expr {$last - $first}] $first_pin $last_pin]
  }
  puts "Offset: sys_clk mean less core_clk mean; spread: every pin of the clock, latches at their opening edge"
  puts ""
  if {$fails > 0} {
    puts "clock tree: $fails failures"
    exit 1
  }
  puts "clock tree: passed (insertion at most $insertion_limit ns, skew at most $skew_limit ns)"
  exit 0
}

# Design at one corner, in one mode
set corner $::env(CLOCK_TREE_CORNER)
set mode $::env(CLOCK_TREE_MODE)
set corner_key [string toupper $corner]
set mode_key [string toupper $mode]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES_$corner_key) {
  read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_$mode_key)

# The insertion cap and the skew limit are nominal figures, with the 5%
# derate counted on top of them, so the derate is taken off here.
unset_timing_derate

if {[info exists ::env(SPEF_$corner_key)] && $::env(SPEF_$corner_key) ne ""} {
  read_spef $::env(SPEF_$corner_key)
} else {
  set_wire_rc -clock -layer Metal4
  set_wire_rc -signal -layer Metal3
  estimate_parasitics -placement
  puts "NOTE no SPEF given: wire parasitics are an estimate from placement"
}

# Tree roots
# Each tree starts at the clock mux whose functional input (A0) comes from
# the tree's own pad, directly or through buffers.
proc pad_output { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]] && [$inst findITerm p2c] ne "NULL"} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  return NULL
}

set roots {}
foreach tree $trees {
  set pad_net [pad_output $tree]
  if {$pad_net eq "NULL"} {
    puts "FAIL no input pad on port $tree"
    exit 1
  }
  set queue [get_pins -quiet -of_objects [get_nets [$pad_net getName]] -filter "direction == input"]
  while {[llength $queue] > 0 && ![dict exists $roots $tree]} {
    set queue [lassign $queue load]
    set inst [get_cells -of_objects $load]
    if {[get_property $load lib_pin_name] eq "A0"} {
      dict set roots $tree [get_pins -of_objects $inst -filter "direction == output"]
    } elseif {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      lappend queue {*}[get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    }
  }
  if {![dict exists $roots $tree]} {
    puts "FAIL no clock mux takes the $tree pad on its functional input"
    exit 1
  }
}

# Sinks of each tree
# The walk goes down from the root through every cell whose output still
# carries a clock (buffers, inverters, clock gates) and stops at register
# and macro clock pins. Inverters are counted, so that a sink reached
# through an odd number of them is measured from the falling source edge.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}

set tree_of {}
set parity_of {}
foreach tree $trees {
  set buffers($tree) 0
  set fanout($tree) 0
  set queue [list [list [dict get $roots $tree] 0]]
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry driver parity
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] > $fanout($tree)} {
      set fanout($tree) [llength $loads]
    }
    foreach load $loads {
      set name [get_full_name $load]
      if {[dict exists $sink_pins $name]} {
        dict set tree_of $name $tree
        dict set parity_of $name $parity
        continue
      }
      set inst [get_cells -of_objects $load]
      set inst_name [get_full_name $inst]
      if {[dict exists $visited $inst_name]} {
        continue
      }
      dict set visited $inst_name 1
      set cell [get_lib_cells -of_objects $inst]
      set next_parity $parity
      if {[get_property $cell is_inverter]} {
        set next_parity [expr {1 - $parity}]
      }
      if {[get_property $cell is_inverter] || [get_property $cell is_buffer]} {
        incr buffers($tree)
      }
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $output clocks]] > 0} {
          lappend queue [list $output $next_parity]
        }
      }
    }
  }
}

# Clock pins that neither tree reaches
set stray {}
dict for {name pin} $sink_pins {
  if {![dict exists $tree_of $name] && [llength [get_property $pin clocks]] > 0} {
    lappend stray $name
  }
}
if {[llength $stray] > 0} {
  puts "FAIL [llength $stray] clock pins hang on neither tree, such as [lindex $stray 0]"
}

# Latches open on the edge that starts their enable-to-output arc
set latch_edge {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] eq "Latch En to Q"} {
      dict set latch_edge [get_full_name $pin] [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
}

# Insertion from the pad pin
# A tree of no buffers, or with a net that still drives more clock pins
# than any built tree would, is a placed design with ideal clocks: the
# figures below are then meaningless and the check fails.
set tree_fanout_limit 64
foreach tree $trees {
  set arrivals {}
  set clock_names {}
  set missing 0
  set early_pin ""
  set late_pin ""
  dict for {name owner} $tree_of {
    if {$owner ne $tree} {
      continue
    }
    set pin [dict get $sink_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      continue
    }
    set fall_time [expr {1e9 * [lindex [[lindex $clocks 0] waveform] 1]}]
    set parity [dict get $parity_of $name]
    if {$parity} {
      set arrival [expr {$arrival - $fall_time}]
    }
    set active $arrival
    if {[dict exists $latch_edge $name] && [dict get $latch_edge $name] eq "fall"} {
      set active [expr {[get_property $pin arrival_max_fall] - ($parity ? 0 : $fall_time)}]
    }
    if {$early_pin eq "" || $active < $early} {
      set early $active
      set early_pin $name
    }
    if {$late_pin eq "" || $active > $late} {
      set late $active
      set late_pin $name
    }
    lappend arrivals $arrival
    foreach clock $clocks {
      if {[get_full_name $clock] ni $clock_names} {
        lappend clock_names [get_full_name $clock]
      }
    }
  }
  if {$missing > 0} {
    puts "FAIL $missing clock pins of the $tree tree have no arrival"
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL the $tree tree reaches no clocked register"
    continue
  }
  set built [expr {$buffers($tree) > 0 && $fanout($tree) <= $tree_fanout_limit}]
  if {!$built} {
    puts "FAIL the $tree tree is not built: $buffers($tree) buffers, a net of $fanout($tree) loads"
  }
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts [list ROW $mode $corner $tree [join $clock_names ,] $built [llength $arrivals] $buffers($tree) \
          [lindex $sorted 0] [expr {$total / [llength $arrivals]}] [lindex $sorted end] \
          $early $early_pin $late $late_pin]
}
