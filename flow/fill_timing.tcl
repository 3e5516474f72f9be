# timing of the finished layout three ways: with the metal fill as the database holds it, which the
# flow's extraction reads, without it, as sign-off's extraction reads the layout, and with every fill
# shape made a grounded wire of VSS, the bound for floating fill
source flow/settings.tcl
load_scenes 7_final
set_wire_values
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set report $::env(FILL_REPORT)

proc wire_capacitance {spef} {
  set total 0.0
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> value]} { set total [expr {$total + $value}] }
  }
  close $file
  return $total
}

set file [open $report w]
read_extraction $flow_dir/fill_drawn
puts $file "fill as drawn, [llength [$block getFills]] shapes, [format %.1f [wire_capacitance $flow_dir/fill_drawn_typical.spef]] pF of wire\n[slack_summary]\n"

set shapes {}
foreach fill_shape [$block getFills] {
  set box [$fill_shape getRect]
  lappend shapes [list [$fill_shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach fill_shape [$block getFills] { odb::dbFill_destroy $fill_shape }
read_extraction $flow_dir/fill_none
puts $file "no fill, [format %.1f [wire_capacitance $flow_dir/fill_none_typical.spef]] pF of wire\n[slack_summary]\n"

set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach shape $shapes {
  lassign $shape layer x0 y0 x1 y1
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 FILLWIRE
}
read_extraction $flow_dir/fill_grounded
puts $file "fill as grounded wires, [format %.1f [wire_capacitance $flow_dir/fill_grounded_typical.spef]] pF of wire\n[slack_summary]\n"
close $file

report_checks -scenes func_slow -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -scenes func_fast -path_delay min -group_path_count 5 -format end -digits 3 >> $report
puts [exec cat $report]
