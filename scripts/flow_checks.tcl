# Checks on the placed layout that stop the flow: unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies
#   openroad -exit -no_init scripts/flow_checks.tcl
# Inputs from the environment: PLACED_DEF, LEF_FILES, LIB_FILES, SDC_FILE (one mode a run)

set fails 0
proc fail {msg} {
  global fails
  puts "FAIL $msg"
  incr fails
}

foreach name {PLACED_DEF LEF_FILES LIB_FILES SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment variable $name is not set"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# Constraints of the mode
# The reset synchronizers' first stages are bounded by set_max_delay from
# their pads, which the timer still lists as unconstrained.
set bounded_endpoints {u_core_rst_sync.stage1_n* u_sys_rst_sync.stage1_n*}
set sdc $::env(SDC_FILE)
while {1} {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  if {$status} {
    fail "$sdc does not read: $message"
    break
  }
  foreach line [split $log "\n"] {
    if {[regexp -nocase {not found|no match|matches no} $line]} {
      fail "$sdc: $line"
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set log [sta::redirect_string_end]
  set listing 0
  foreach line [split $log "\n"] {
    if {[regexp -nocase {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {!$listing || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\S} $line]} {
      set listing 0
      continue
    }
    set endpoint [string trim $line]
    set allowed 0
    foreach pattern $bounded_endpoints {
      if {[string match $pattern $endpoint]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      fail "$sdc: unconstrained endpoint $endpoint"
    }
  }
  break
}

# Macros inside the core, on the grid, clear of each other
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  set origin [$inst getOrigin]
  if {$grid > 0 && ([lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0)} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed in place"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Legal standard-cell placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are off their nets"
}

if {$fails > 0} {
  puts "flow checks: $fails failures"
  exit 1
}
puts "flow checks: passed"
exit 0
