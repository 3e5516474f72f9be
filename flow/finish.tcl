source flow/settings.tcl
load_scenes 6_eco
set_wire_values
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

# plain filler cells in the gaps that decap left: the decap is placed before routing, and decap placed after
# routing is what sign-off's notes on the kit say can break the Metal1 spacing rule M1.b (make
# decap-after-route places it on this layout and runs the kit's Metal1 rules)
filler_placement $fill_cells
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

# metal fill on Metal1 to Metal5 and TopMetal1 over the whole block, kept clear of the outline
set die [$block getDieArea]
density_fill -rules flow/fill.json -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set fill [dict create]
foreach fill_shape [$block getFills] {
  set layer [[$fill_shape getTechLayer] getName]
  set box [$fill_shape getRect]
  set area [expr {[dict exists $fill $layer] ? [dict get $fill $layer] : 0.0}]
  dict set fill $layer [expr {$area + double([$box dx]) * [$box dy]}]
}
dict for {layer area} $fill { puts [format "fill %s: %.0f um2" $layer [expr {$area / 1e6}]] }

# checks
check_placement -verbose
set antennas [check_antennas -report_file $flow_dir/7_final_antenna.rpt]
drt::check_drc -output_file $flow_dir/7_final_drc.rpt
set drc_text [read [open $flow_dir/7_final_drc.rpt]]
set markers [regexp -all {violation type} $drc_text]
if {!$markers && [string trim $drc_text] ne ""} { error "the router's DRC report holds lines that are not violations" }
puts "final checks: $antennas antenna violations, $markers router markers"

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $flow_dir/7_final.odb
write_def $flow_dir/$::env(TOP).def
write_verilog $flow_dir/$::env(TOP).v
write_verilog -include_pwr_gnd $flow_dir/$::env(TOP)_supply.v

read_extraction $flow_dir/$::env(TOP)

set report $flow_dir/7_final_timing.rpt
set summary [open $report w]
puts $summary [slack_summary]
puts $summary [format "utilization %.1f%%, %d antenna violations, %d router markers" [utilization] $antennas $markers]
close $summary
puts [slack_summary]
report_checks -scenes func_slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -scenes func_fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_checks -scenes shift_fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report

if {$markers || $antennas} { error "the routed layout breaks $markers design rules and $antennas antenna rules" }
