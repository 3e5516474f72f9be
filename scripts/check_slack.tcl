# worst setup and hold slack of the hand-off netlist and SPEF in a fresh timer session, one corner and
# mode a run, against the line of the same scene in the flow's final timing report; run from the project root
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set netlist $::env(SLACK_NETLIST)
set spef $::env(SLACK_SPEF)
set sdc $::env(SLACK_SDC)
set report $::env(SLACK_REPORT)
set scene ${mode}_$corner

# both timers read the same netlist and SPEF, so only the report's rounding to 1 ps, each timer's own
# reduction of the parasitics and the reference register that each picks for the port budgets may part
# them. The reductions differ by a small share of a long path's delay (10 ps on a 13 ns shift path), so the
# tolerance is 5 ps or 0.1% of the clock period, whichever is larger, for setup at the slow corner and hold
# at the fast one. Setup at the fast corner and hold at the slow one bind nothing and keep over 1.5 ns and
# 0.2 ns; there the two timers' choice of path may differ by more (50 ps at fast setup), so 1% is allowed
set tolerance_floor 0.005
set tolerance_share [dict create setup [expr {$corner eq "slow" ? 0.001 : 0.01}] hold [expr {$corner eq "fast" ? 0.001 : 0.01}]]

set libraries [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach file [concat $netlist $spef $sdc $report flow/settings.tcl $libraries] {
  if {![file exists $file]} { puts "FAIL $scene input $file is missing"; exit 1 }
}

# the report's line for this scene
set flow_line ""
foreach line [split [read [open $report]] \n] {
  if {[lindex [split $line] 0] eq $scene} { set flow_line $line; break }
}
if {![regexp {^\S+\s+setup\s+(-?[0-9.]+) ns\s+tns\s+(-?[0-9.]+) ns\s+hold\s+(-?[0-9.]+) ns\s+tns\s+(-?[0-9.]+) ns$} \
  $flow_line -> flow_setup flow_setup_tns flow_hold flow_hold_tns]} {
  puts "FAIL $scene no slack line for $scene in $report"
  exit 1
}

# the flow adds hold uncertainty at the SRAM clock pins that the hand-off constraints leave out, so it is
# added here too before the figures are compared
set settings [read [open flow/settings.tcl]]
if {![regexp -line {^set clock_hold_uncertainty ([0-9.]+)} $settings -> clock_hold_uncertainty]
    || ![regexp -line {^set sram_hold_margin ([0-9.]+)} $settings -> sram_hold_margin]} {
  puts "FAIL $scene clock_hold_uncertainty or sram_hold_margin not found in flow/settings.tcl"
  exit 1
}

foreach lib $libraries { read_liberty $lib }
read_verilog $netlist
link_design $::env(TOP)
set ::clock_tree_built 1
source $sdc
read_spef $spef

proc summary {} {
  list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]
}
lassign [summary] handoff_setup handoff_setup_tns handoff_hold handoff_hold_tns

set macros [get_cells -quiet -filter "is_memory == 1"]
if {![llength $macros]} { puts "FAIL $scene no SRAM instance in $netlist"; exit 1 }
foreach macro $macros {
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_margin}] [get_pins [get_full_name $macro]/A_CLK]
}
lassign [summary] setup setup_tns hold hold_tns

puts [format "%-11s hand-off SDC     setup %7.3f ns  tns %9.3f ns  hold %7.3f ns  tns %9.3f ns" \
  $scene $handoff_setup $handoff_setup_tns $handoff_hold $handoff_hold_tns]
puts [format "%-11s with SRAM margin setup %7.3f ns  tns %9.3f ns  hold %7.3f ns  tns %9.3f ns" \
  $scene $setup $setup_tns $hold $hold_tns]
puts [format "%-11s flow report      setup %7.3f ns  tns %9.3f ns  hold %7.3f ns  tns %9.3f ns" \
  $scene $flow_setup $flow_setup_tns $flow_hold $flow_hold_tns]

# total negative slack is printed, not judged, since it sums the rounding of every failing endpoint
set period [get_property [get_clocks clk] period]
set failures 0
# the SRAM margin is a hold uncertainty on the macros' clock pins, and this timer then drops the clock's
# setup uncertainty there, so setup is compared from the hand-off constraints alone
foreach {name here there} [list setup $handoff_setup $flow_setup hold $hold $flow_hold] {
  set tolerance [expr {max($tolerance_floor, [dict get $tolerance_share $name] * $period)}]
  set gap [expr {$here - $there}]
  set verdict [expr {abs($gap) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s %s %s %.3f ns against %.3f ns in the flow's report, %+.4f ns, allowed %.3f ns" \
    $verdict $scene $name $here $there $gap $tolerance]
}
exit [expr {$failures ? 1 : 0}]
