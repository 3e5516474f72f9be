# share of the clk period used by the worst path into each normalizer stage, on the routed netlist at the
# slow corner with extracted parasitics; run from the project root
set netlist $::env(BALANCE_NETLIST)
set spef $::env(BALANCE_SPEF)
set report $::env(BALANCE_REPORT)
set stages 10
set least 55.0
set most 100.0

foreach file [concat $netlist $spef $::env(SLOW_LIBS)] {
  if {![file exists $file]} { puts "FAIL input $file is missing"; exit 1 }
}
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $netlist
link_design $::env(TOP)
set ::clock_tree_built 1
source constraints/func.sdc
read_spef $spef
set period [get_property [get_clocks clk] period]

set failures 0
set lines {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set registers [get_cells -quiet u_normalizer.stage${stage}_*]
  if {![llength $registers]} {
    lappend lines [format "stage %2d  no registers named u_normalizer.stage%d_*" $stage $stage]
    incr failures
    continue
  }
  # data inputs only, so the reset's recovery paths stay out
  set inputs [get_pins -quiet u_normalizer.stage${stage}_*/D]
  set path [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    lappend lines [format "stage %2d  no timed path ends at the D pins of its %d registers" $stage [llength $registers]]
    incr failures
    continue
  }
  set slack [get_property $path slack]
  set share [expr {100.0 * ($period - $slack) / $period}]
  set verdict [expr {$share >= $least && $share <= $most ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  lappend lines [format "stage %2d  %5.1f%%  slack %6.3f ns  %s  from %s to %s" $stage $share $slack $verdict \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $report w]
puts $out "normalizer balance: period less setup slack of the worst path into each stage, as a share of the [format %.2f $period] ns clk period, allowed $least% to $most%"
puts $out "routed netlist $netlist, parasitics $spef, slow corner"
puts $out [join $lines \n]
puts $out [expr {$failures ? "FAIL $failures of $stages stages" : "PASS all $stages stages"}]
close $out
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
