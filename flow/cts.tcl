source flow/settings.tcl
load_scenes 4_place
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# SRAM clock pins off the clock net
# the tree builder would give the macros a tree of their own, clocked apart from the registers that
# talk to them, so their pins join the register tree once it is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# clk trunk up the west column
# the SRAM rows R2 and R3 block every vertical layer, but the tree builder would draw its branches straight
# across them. Band A's clock pins therefore hang on one trunk buffer and band B's on another, both in the
# west column, and the tree is built below each.
proc macro_box {name} {
  foreach inst [$::block getInsts] {
    if {[string match "${name}*" [$inst getName]] && [[$inst getMaster] isBlock]} { return [$inst getBBox] }
  }
  error "no SRAM macro under $name"
}
set middle_rows {u_full_mem2 u_mid_mem}
set row_top [tcl::mathfunc::max {*}[lmap name $middle_rows { microns [[macro_box $name] yMax] }]]
set row_bottom [tcl::mathfunc::min {*}[lmap name $middle_rows { microns [[macro_box $name] yMin] }]]
set trunk_x [expr {[microns [[macro_box u_mid_mem] xMin]] - $halo - 30.0}]
set trunk_y [dict create north [expr {$row_top + 60.0}] south [expr {$row_bottom - 60.0}]]

set trunk_pins {north {} south {}}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set side [expr {[microns $y] > ($row_top + $row_bottom) / 2 ? "north" : "south"}]
  dict lappend trunk_pins $side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
dict for {side pins} $trunk_pins {
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $trunk_x [dict get $trunk_y $side]] \
    -buffer_name clk_trunk_$side -net_name clk_$side
  puts "clk trunk $side: [llength $pins] clock pins"
}
set_dont_touch [get_cells clk_trunk_*]

clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew

# SRAM clock pins onto the register tree
# each pin takes the nearest buffered net of its own clock, ungated and not inverted, that has room under
# the fanout limit
proc tree_nets {root} {
  set found {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {!$inverted && $net ne $root} { lappend found $net }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![regexp {^sg13g2_(buf|inv)_} $name]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $name]}]
        }
      }
    }
  }
  return $found
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

dict for {name root} $sram_clocks {
  set pin [[$block findInst $name] findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [tree_nets [$block findNet $root]] {
    if {[sink_count $net] >= $cluster_size} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no net of the $root tree has room for $name" }
  $pin connect $best
  puts [format "%s clock on %s, driver %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# clock nets over the fanout limit
# the tree builder can leave a root, such as the hclk port's, with more leaves than the limit, so their
# loads are shared out among buffers placed at each group's centre
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} \
    [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
  if {[llength $loads] <= $cluster_size} continue
  set groups [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found dx dy
      set x [expr {$x + [microns $dx] / [llength $group]}]
      set y [expr {$y + [microns $dy] / [llength $group]}]
    }
    set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set name [$net getName]_split
    set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]
  }
  puts "[$net getName]: [llength $loads] loads shared among $groups buffers"
}

# constraints again, so port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_modes

# repair at both corners and in both modes
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

estimate_parasitics -placement
set report $flow_dir/5_cts_timing.rpt
set summary [open $report w]
puts $summary [slack_summary]
puts $summary [format "\nclk mean arrival %.3f ns at the slow corner" [mean_clock_arrival clk func_slow]]
close $summary
foreach name [dict keys $sram_clocks] {
  puts "$name/A_CLK arrival"
  report_arrival -scene func_slow $name/A_CLK
}
report_clock_skew >> $report
report_checks -scenes func_slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -scenes func_fast -path_delay min -group_path_count 5 -digits 3 >> $report

write_db $flow_dir/5_cts.odb
write_def $flow_dir/5_cts.def
write_verilog $flow_dir/5_cts.v
