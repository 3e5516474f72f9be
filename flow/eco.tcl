source flow/settings.tcl
load_scenes 6_route
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_modes

read_extraction $flow_dir/6_eco_before
set report $flow_dir/6_eco_timing.rpt
set summary [open $report w]
puts $summary "before\n[slack_summary]"
close $summary
puts [slack_summary]

# scan_en is held constant in both modes, so the timer gives its buffer tree no slew, and sign-off's slew
# check would find it over the limit at the far flip-flops; the tree is freed for the electrical repair only
proc scan_enable_free {free} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    if {$free} { unset_case_analysis [get_ports scan_en] } else { set_case_analysis $value [get_ports scan_en] }
  }
  set_mode func
}
scan_enable_free 1
set scan_enable_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
scan_enable_free 0

# repair on the extracted wires, then route what changed
if {[failing_checks] || $scan_enable_limits} {
  global_route -start_incremental
  scan_enable_free 1
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  scan_enable_free 0
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -skip_pin_swap
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/6_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $flow_dir/6_eco_antenna.rpt
}

write_db $flow_dir/6_eco.odb

read_extraction $flow_dir/6_eco_after
set summary [open $report a]
puts $summary "after\n[slack_summary]"
close $summary
puts [slack_summary]
report_checks -scenes func_slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
