# An experiment beside the flow, not one of its stages: the gaps that the routed layout leaves after its
# repair take decap cells, placed after routing as the finish of releases 1.0 and 1.1 would have placed
# them, so that the router's checker and the kit's Metal1 rules can say whether they break spacing
source flow/settings.tcl
read_libraries
read_db $flow_dir/6_eco.odb
set out $::env(DECAP_OUT)
set block [ord::get_db_block]

proc decap_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::decap_cells [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
set before [decap_count]
# decap in every gap of four sites or more; the one- and two-site filler cells take the rest
filler_placement [concat [dict keys $decap_cells] sg13g2_fill_2 sg13g2_fill_1]
set added [expr {[decap_count] - $before}]
global_connect
check_placement -verbose

drt::check_drc -output_file $out/drc.rpt
set markers [regexp -all {violation type} [read [open $out/drc.rpt]]]
puts "decap after routing: $before placed before routing, $added added after it, $markers router markers"
write_def $out/$::env(TOP).def
