source flow/settings.tcl

# one corner a session, since a model written with several loaded takes the slow clock-to-output at every corner
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner] { read_liberty $lib }
read_db $flow_dir/7_final.odb

# constraints without the ports' driving cells, which the model would count into every arc
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef $flow_dir/$::env(TOP)_$corner.spef

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEWS)/$::env(TOP)_$corner.lib
