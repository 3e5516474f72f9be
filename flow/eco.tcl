source flow/settings.tcl
load_scenes 6_route
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_modes

# extracted by the routing stage after it saved its database, since extraction drops the router's patches
read_extracted $flow_dir/6_eco_before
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
# decap under a cell that the repair adds or resizes is removed, so that legalizing moves no other cell
# onto the routed wires
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}
proc clear_decap {before} {
  set block [ord::get_db_block]
  set rows [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::decap_cells $master]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    } elseif {![dict exists $before $name] || [dict get $before $name] ne $master} {
      lappend changed $inst
    }
  }
  set removed 0
  foreach inst $changed {
    set box [$inst getBBox]
    dict for {y decaps} $rows {
      if {$y < [$box yMin] || $y >= [$box yMax]} continue
      set kept {}
      foreach decap $decaps {
        set other [$decap getBBox]
        if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
          odb::dbInst_destroy $decap
          incr removed
        } else {
          lappend kept $decap
        }
      }
      dict set rows $y $kept
    }
  }
  puts "repair: [llength $changed] cells added or resized, $removed decap cells removed under them"
}

set fill_short [expr {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene func_slow] max]] < $fill_margin}]
if {[failing_checks] || $scan_enable_limits || $fill_short} {
  set before [cell_masters]
  global_route -start_incremental
  scan_enable_free 1
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  scan_enable_free 0
  repair_timing -setup -skip_pin_swap -setup_margin $fill_margin
  repair_timing -hold -skip_pin_swap
  clear_decap $before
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
