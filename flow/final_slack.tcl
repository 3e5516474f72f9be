source flow/settings.tcl

# one corner a session, since with both loaded the fast corner takes some of the slow clock latencies
set corner $::env(SLACK_CORNER)
set libraries [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
read_db $flow_dir/7_final.odb
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
  read_spef -corner ${mode}_$corner $flow_dir/$::env(TOP)_$corner.spef
}
set_mode func

set out [open $::env(SLACK_OUT) w]
puts $out [slack_summary]
close $out
puts [slack_summary]
