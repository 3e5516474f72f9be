source flow/settings.tcl
set stage $::env(MEASURE_STAGE)
set report $::env(MEASURE_REPORT)
load_scenes $stage
set ::clock_tree_built 1
read_modes
set_wire_values
if {$stage eq "7_final"} {
  foreach mode {func shift} { read_spef -corner ${mode}_slow $flow_dir/$::env(TOP)_slow.spef }
} else {
  estimate_parasitics -global_routing
}

# longest and total routed length of a set of nets
proc net_lengths {nets} {
  set file [file join [file dirname $::report] lengths.txt]
  report_wire_length -net $nets -file $file
  # drawn wires where the net has them, else its global route
  set found [dict create]
  set in [open $file]
  foreach line [split [read $in] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 3 || ![string is double -strict [lindex $fields 2]]} continue
    lassign $fields kind net length
    if {$kind eq "drt:" || ![dict exists $found $net]} { dict set found $net $length }
  }
  close $in
  set lengths [dict values $found]
  if {![llength $lengths]} { error "no wire lengths read from $file" }
  list [tcl::mathfunc::max {*}$lengths] [tcl::mathop::+ {*}$lengths] [llength $lengths]
}

# worst path at the slow corner, with its start and end
proc worst_path {args} {
  set path [lindex [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1 {*}$args] 0]
  if {$path eq ""} { error "no timed path for $args" }
  list [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc nets_of {pins} {
  lsort -unique [lmap pin $pins { get_full_name [get_nets -of_objects $pin] }]
}

proc escape {name} { string map {[ \\[ ] \\]} $name }

set out [open $report w]
puts $out "stage $stage, slow corner, func mode; lengths in um, times in ns"

# read data of the memories that face band B and feed band A, into the wrapper's register and on
foreach {memory transport} {u_tmpl_mem template_transport u_mid_mem image_transport u_coarse_mem image_transport} {
  set pins [get_pins $memory.u_macro/A_DOUT*]
  lassign [net_lengths [nets_of $pins]] longest total count
  lassign [worst_path -through $pins] slack arrival from to
  puts $out [format "%-13s macro to wrapper  %3d nets  longest %6.1f  total %8.1f  slack %6.3f  arrival %6.3f  to %s" \
    $memory $count $longest $total $slack $arrival $to]
  set pins [get_pins $memory.rdata*/Q]
  set nets [nets_of $pins]
  lassign [net_lengths $nets] longest total count
  lassign [worst_path -from $pins -to [get_pins u_window.$transport*/D]] slack arrival from to
  puts $out [format "%-13s wrapper onward    %3d nets  longest %6.1f  total %8.1f  slack %6.3f  arrival %6.3f  to %s" \
    $memory $count $longest $total $slack $arrival $to]
}

# the template through the window's transport and row registers to each lane's weight registers
set pins [get_pins u_window.template_row*/Q]
lassign [net_lengths [nets_of $pins]] longest total count
puts $out [format "template row nets %d  longest %6.1f  total %8.1f" $count $longest $total]
set lanes [lsort -unique [lmap pin [get_pins u_lane_gen*.u_lane.weight1*/D] { lindex [split [get_full_name $pin] .] 0 }]]
foreach lane $lanes {
  lassign [worst_path -from $pins -to [get_pins [escape $lane].u_lane.weight1*/D]] slack arrival from to
  puts $out [format "template row to %-13s slack %6.3f  arrival %6.3f  from %s to %s" $lane $slack $arrival $from $to]
}

# power with every input toggling in a tenth of the cycles, for comparing layouts of one netlist
set_power_activity -input -activity 0.1
set power_file [file join [file dirname $report] power.txt]
report_power -scene func_slow > $power_file
set total ""
foreach line [split [read [open $power_file]] \n] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} break
}
if {$total eq ""} { error "no total in $power_file" }
puts $out [format "power at the slow corner, inputs at 0.1 activity: %.1f mW (switching %.1f mW)" \
  [expr {1000 * $total}] [expr {1000 * $switching}]]
close $out
puts [read [open $report]]
