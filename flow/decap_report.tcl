# decap against the current: the decap capacitance in each tile beside the power of its cells, and
# the capacitance of the nets, which hold their charge between the rails in a cycle in which they stay
source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lib $::env(TYPICAL_LIBS) { read_liberty $lib }
read_db $flow_dir/7_final.odb
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/$::env(TOP)_typical.spef
set block [ord::get_db_block]
set report $::env(DECAP_REPORT)
set tile [expr {round($decap_tile * [$block getDefUnits])}]

# power of each cell at the default activity, by tile
with_output_to_variable text { report_power -instances [get_cells *] -digits 9 }
set power [dict create]
foreach line [split $text \n] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} continue
  set inst [$block findInst [lindex $line 4]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  dict set power $key [expr {([dict exists $power $key] ? [dict get $power $key] : 0.0) + [lindex $line 3]}]
}

set decap [dict create]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $decap_cells $master]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  set value [dict get $decap_cells $master]
  dict set decap $key [expr {([dict exists $decap $key] ? [dict get $decap $key] : 0.0) + $value}]
  set total [expr {$total + $value}]
  incr count
}

# tiles from the highest power down, in quarters
set ranked [lsort -real -decreasing -index 1 [lmap key [dict keys $power] { list $key [dict get $power $key] }]]
set quarter [expr {([llength $ranked] + 3) / 4}]
set file [open $report w]
puts $file [format "decap: %d cells, %.0f pF in all" $count $total]
set all_power [tcl::mathop::+ 0.0 {*}[lmap item $ranked { lindex $item 1 }]]
for {set k 0} {$k < 4} {incr k} {
  set part [lrange $ranked [expr {$k * $quarter}] [expr {($k + 1) * $quarter - 1}]]
  set part_power 0.0
  set part_decap 0.0
  foreach item $part {
    set part_power [expr {$part_power + [lindex $item 1]}]
    set key [lindex $item 0]
    if {[dict exists $decap $key]} { set part_decap [expr {$part_decap + [dict get $decap $key]}] }
  }
  puts $file [format "tiles of quarter %d by power: %d tiles, %.1f%% of the cells' power, %.1f%% of the decap (%.0f pF)" \
    [expr {$k + 1}] [llength $part] [expr {100.0 * $part_power / $all_power}] [expr {$total > 0 ? 100.0 * $part_decap / $total : 0.0}] $part_decap]
}

# every net toggling once a cycle gives the nets' whole capacitance from the switching power
set_power_activity -global -activity 1.0
set_power_activity -input -activity 1.0
with_output_to_variable text { report_power -digits 6 }
set switching {}
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+(\S+)} $line -> group value]} { dict set switching $group $value }
}
if {[dict size $switching] != 4} { error "the power report has no switching column for each group" }
set volts 1.2
set frequency [expr {1.0 / 7.0e-9}]
set data [expr {[dict get $switching Sequential] + [dict get $switching Combinational] + [dict get $switching Macro]}]
# a data net switches once a cycle here, and a clock net twice
set data_capacitance [expr {2.0 * $data / ($volts * $volts * $frequency)}]
set clock_capacitance [expr {[dict get $switching Clock] / ($volts * $volts * $frequency)}]
puts $file [format "net capacitance: %.0f pF on data nets, %.0f pF on clock nets, %.0f pF in all" \
  [expr {$data_capacitance * 1e12}] [expr {$clock_capacitance * 1e12}] [expr {($data_capacitance + $clock_capacitance) * 1e12}]]
close $file
puts [exec cat $report]
