# Core period at which functional timing without derate and uncertainty
# fails MIN_FAILING endpoints
foreach name {NETLIST SPEF LIBS SDC MIN_FAILING} {
  if {![info exists ::env($name)]} {
    puts "CUT PERIOD FAIL: $name is not set"
    exit 1
  }
}
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 0.05}]
set shortest [expr {[info exists ::env(SHORTEST)] ? $::env(SHORTEST) : 4.0}]
set banks_fail [expr {[info exists ::env(BANKS_FAIL)] && $::env(BANKS_FAIL)}]

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design aucuba_chip
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
if {![read_spef $::env(SPEF)]} {
  puts "CUT PERIOD FAIL: cannot read $::env(SPEF)"
  exit 1
}
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Nominal delays, and no margin between the clocks
unset_timing_derate
set clocks {core_clk sys_clk}
foreach from $clocks {
  set_clock_uncertainty -setup 0 [get_clocks $from]
  foreach to $clocks {
    set_clock_uncertainty -setup 0 -from [get_clocks $from] -to [get_clocks $to]
  }
}

# The inputs hold still through a burst and the outputs are not strobed
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs
set_false_path -to [all_outputs]

# Event banks. With BANKS_FAIL=1 the reads of every bank must fail at the cut.
set banks [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*x32_c2_bm_bist"]
if {$banks_fail && [llength $banks] == 0} {
  puts "CUT PERIOD FAIL: no event bank in the netlist"
  exit 1
}

proc failing_reads {bank} {
  set paths [find_timing_paths -path_delay max -through [get_pins [get_full_name $bank]/A_DOUT*] \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  return [llength $paths]
}

# sys_clk keeps three core periods
proc scaled_clocks {period} {
  create_clock -name core_clk -period $period [get_ports core_clk]
  create_clock -name sys_clk -period [format %.3f [expr {3 * $period}]] [get_ports sys_clk]
  set_propagated_clock [all_clocks]
}

puts [format "%8s %8s %9s %s" period failing worst "failing bank reads"]
set period 8.333
set cut ""
while {$period >= $shortest} {
  scaled_clocks $period
  # The violation count needs the search that the worst slack runs
  set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
  set failing [sta::endpoint_violation_count max]
  set reads {}
  set banks_failing 0
  foreach bank $banks {
    set count [failing_reads $bank]
    lappend reads $count
    if {$count > 0} {
      incr banks_failing
    }
  }
  puts [format "%8.3f %8d %9.3f %s" $period $failing $worst [join $reads " "]]
  if {$failing >= $::env(MIN_FAILING) && (!$banks_fail || $banks_failing == [llength $banks])} {
    set cut $period
    break
  }
  # No endpoint fails before the worst slack is used up, and a sys_clk
  # path loses three times the core period's cut
  set jump [expr {$worst > 3 * $step ? $worst / 3 : $step}]
  set period [expr {round(($period - $jump) * 1000) / 1000.0}]
}
if {$cut eq ""} {
  puts "CUT PERIOD FAIL: no core period down to $shortest ns fails $::env(MIN_FAILING) endpoints[expr {$banks_fail ? " with every bank read" : ""}]"
  exit 1
}
puts [format "CUT PERIOD: %.3f ns (sys_clk %.3f ns), %d failing register endpoints, worst slack %.3f ns, failing bank read endpoints %s" \
  $cut [expr {3 * $cut}] $failing $worst [join $reads " "]]
