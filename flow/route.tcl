source flow/settings.tcl
load_scenes 6_global_route
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

# decap ahead of detailed routing, so the router keeps its Metal1 clear of the cells' plates
source flow/decap.tcl
global_connect
check_placement -verbose

detailed_route -output_drc $flow_dir/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1

check_antennas -report_file $flow_dir/6_route_antenna.rpt

write_db $flow_dir/6_route.odb

# extracted after the database is saved, since extraction drops the router's patches; the ECO stage reads it
read_extraction $flow_dir/6_eco_before
