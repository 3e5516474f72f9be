source flow/settings.tcl
source flow/scan_stitch.tcl
load_stage 3_grid
read_constraints constraints/func.sdc
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# global placement with the flops' scan pins still open
global_placement -density 0.65 -timing_driven

stitch_scan_chains
source flow/spares.tcl
source flow/clock_gates.tcl

# port buffers, scan_en tree and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# small cells on long wires, not logic depth, set the worst paths here
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# supplies of the new buffers
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend loose [$iterm getName] }
  }
}
if {[llength $loose]} { error "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]" }
foreach net {VDD VSS} { check_power_grid -net $net }

# timing at the slow corner, derates and uncertainties from the constraints
estimate_parasitics -placement
set report $flow_dir/4_place_timing.rpt
set unconstrained [timing_setup_findings]
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
puts [exec head -4 $report]

# shift mode on the same placement
read_constraints constraints/shift.sdc
set shift_report $flow_dir/4_place_timing_shift.rpt
set shift_unconstrained [timing_setup_findings]
report_worst_slack -max > $shift_report
report_tns -max >> $shift_report
report_worst_slack -min >> $shift_report
report_tns -min >> $shift_report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $shift_report
append unconstrained $shift_unconstrained

write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
write_verilog $flow_dir/4_place.v

if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "timing setup is incomplete"
}
