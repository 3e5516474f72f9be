# timing with the metal fill seen by extraction: the fill shapes become grounded wires of VSS, which
# bounds the capacitance that floating fill adds; the extraction of the flow and of sign-off leaves fill out
source flow/settings.tcl
load_scenes 7_final
set_wire_values
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set report $::env(FILL_REPORT)

read_extraction $flow_dir/fill_before
set before [slack_summary]

# fill as wires of a grounded net
set ground [$block findNet VSS]
set wire [odb::dbSWire_create $ground ROUTED]
set count 0
foreach fill_shape [$block getFills] {
  set box [$fill_shape getRect]
  odb::dbSBox_create $wire [$fill_shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  incr count
}
puts "$count fill shapes as VSS wires"

read_extraction $flow_dir/fill_after
set after [slack_summary]

set file [open $report w]
puts $file "fill shapes as grounded wires: $count\n"
puts $file "without fill\n$before\n"
puts $file "with fill\n$after\n"
close $file
report_checks -scenes func_slow -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -scenes func_fast -path_delay min -group_path_count 5 -format end -digits 3 >> $report
puts [exec cat $report]
