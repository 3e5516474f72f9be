source flow/settings.tcl
load_scenes 5_cts
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_modes

# capacity kept back on the crowded lower layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set congestion $flow_dir/6_global_route_congestion.rpt
global_route -congestion_report_file $congestion -verbose

# repair on the routed wires where timing needs it, since they go round the macro rows where the placement
# estimate went across
estimate_parasitics -global_routing
puts [slack_summary]
if {[failing_checks]} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -skip_pin_swap
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -start_incremental
  global_route -end_incremental
}

# antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set report $flow_dir/6_global_route_timing.rpt
set summary [open $report w]
puts $summary [slack_summary]
close $summary
report_checks -scenes func_slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -scenes func_fast -path_delay min -group_path_count 5 -digits 3 >> $report

write_db $flow_dir/6_global_route.odb

# detailed routing only with timing nearly met; global_route itself stops on a gcell edge short of tracks,
# while edges over the capacity that the layer adjustments keep back are counted here and allowed
set crowded 0
if {[file exists $congestion]} {
  set crowded [regexp -all {violation type:} [read [open $congestion]]]
}
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene func_slow] max]]
set summary [open $report a]
puts $summary [format "global route: %d gcell edges over the adjusted capacity, worst setup slack %.3f ns" $crowded $setup]
close $summary
if {$setup < -$setup_allowance} { error "setup misses by [format %.3f [expr {-$setup}]] ns at global route" }
