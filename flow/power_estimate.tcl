# power of one stage at the typical corner, on a gate-level run of a window of the workload
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(TYPICAL_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ideal clocks before the tree, the tree's own delays after it
if {$::env(POWER_TREE)} { set_propagated_clock [all_clocks] }
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}
read_vcd -scope pam_tb/dut $::env(POWER_VCD)

report_power -digits 4 > $::env(POWER_OUT)
set out [open $::env(POWER_OUT) a]

# by kind: flip-flops, clock gates, the clock tree's buffers, SRAMs and the rest
set table [open [file rootname $::env(POWER_OUT)]_instances.tsv w]
puts $table "instance\tcell\ttotal_w"
set sums [dict create flops 0.0 gates 0.0 tree 0.0 srams 0.0 logic 0.0]
set counts [dict create flops 0 gates 0 tree 0 srams 0 logic 0]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set name [get_full_name $inst]
  if {[string match sg13g2_*dfrbp* $master]} {
    set kind flops
  } elseif {[string match sg13g2_*lgcp* $master]} {
    set kind gates
  } elseif {[string match RM_* $master]} {
    set kind srams
  } elseif {[regexp {^(clkbuf|clkload|clk_trunk)} $name] || [string match *_split $name]} {
    set kind tree
  } else {
    set kind logic
  }
  dict set sums $kind [expr {[dict get $sums $kind] + $total}]
  if {$kind ne "logic"} { puts $table "[string map {\\ {}} $name]\t$master\t$total" }
  dict incr counts $kind
}
set all 0.0
puts $out "kind cells power_mw"
foreach kind [dict keys $sums] {
  puts $out [format "%-6s %6d %8.3f" $kind [dict get $counts $kind] [expr {[dict get $sums $kind] * 1e3}]]
  set all [expr {$all + [dict get $sums $kind]}]
}
puts $out [format "%-6s %6s %8.3f" total "" [expr {$all * 1e3}]]
close $out
close $table
