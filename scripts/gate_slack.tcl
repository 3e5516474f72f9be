# worst setup and hold slack at the clock gates' enable pins, from the hand-off netlist and SPEF, one
# corner a run; run from the project root
set corner $::env(GATE_CORNER)
set libraries [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach file [concat $::env(GATE_NETLIST) $::env(GATE_SPEF) $::env(GATE_SDC) $libraries] {
  if {![file exists $file]} { puts "FAIL gates $corner: $file is missing"; exit 1 }
}

foreach lib $libraries { read_liberty $lib }
read_verilog $::env(GATE_NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
source $::env(GATE_SDC)
read_spef $::env(GATE_SPEF)

set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] -filter "direction == input"]
set enables [lmap pin $enables { if {[get_property $pin lib_pin_name] eq "GATE"} { set pin } else continue }]
if {![llength $enables]} { puts "FAIL gates $corner: no clock gate enable found"; exit 1 }

set out [open $::env(GATE_REPORT) w]
foreach side {max min} {
  set worst ""
  set worst_pin ""
  foreach pin $enables {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} { puts "FAIL gates $corner: [get_full_name $pin] is not timed"; exit 1 }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%s %s %.3f ns at %s, %d enables" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $worst_pin [llength $enables]]
}
close $out
puts [read [open $::env(GATE_REPORT)]]
