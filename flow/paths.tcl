source flow/settings.tcl
set report $::env(PATHS_REPORT)
load_scenes 7_final
set ::clock_tree_built 1
read_modes
foreach corner {slow fast} {
  foreach mode {func shift} { read_spef -corner ${mode}_$corner $flow_dir/$::env(TOP)_$corner.spef }
}

proc unit_of {name} {
  foreach {pattern unit} {
    u_lane_gen* lanes u_window* window u_sequencer* sequencer u_pyramid* pyramid u_ingest* ingest
    u_tilebuf* "tile buffer" u_normalizer* normalizer u_sorter* sorter u_refit* refit u_ahb* "AHB front end"
    u_regs* registers u_result* result u_reset_sync* "reset sequencer" u_*_mem* "SRAM wrapper"
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  return "port"
}

# share of the data path that is wire: delay from each driver pin to the load pin that the path takes
proc wire_share {path} {
  set wire 0.0
  set previous ""
  set first ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} { set first $arrival }
    if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property $previous_pin direction] eq "output"} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
    set previous_pin $pin
  }
  set total [expr {$previous - $first}]
  expr {$total > 0 ? 100.0 * $wire / $total : 0.0}
}

# the worst paths over every path group, one an endpoint
proc path_rows {scene side count} {
  set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count $count -endpoint_path_count 1]
  set paths [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
  set rows {}
  foreach pair [lrange $paths 0 [expr {$count - 1}]] {
    set path [lindex $pair 1]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    lappend rows [format "%-9s %7.3f  %5.1f%%  %-16s %-16s %s -> %s" $scene [get_property $path slack] [wire_share $path] \
      [unit_of $from] [unit_of $to] $from $to]
  }
  return $rows
}

set out [open $report w]
puts $out "scene      slack   wire   from unit        to unit          startpoint -> endpoint"
puts $out [join [path_rows func_slow max 10] \n]
puts $out [join [path_rows func_fast min 5] \n]
close $out
puts [read [open $report]]
