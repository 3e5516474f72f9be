source flow/settings.tcl
load_scenes start
set_wire_values
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "the layout has no cell $name" }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  expr {(abs($xa - $xb) + abs($ya - $yb)) / double($::dbu)}
}

# the fix: engine_idle also loads 0 in the cycle in which refit_start is high
set idle_reg [find_inst {engine_idle$_DFF_PP1_}]
set start_reg [find_inst {u_sequencer.refit_start$_DFF_PP0_}]

# engine_idle resets to 1 on a flip-flop that resets to 0, so the register holds its complement and the
# new next state is the old D or refit_start, an OR that a spare mux2 gives with refit_start on S and A1
if {[[$idle_reg getMaster] getName] ne "sg13g2_sdfrbpq_1"} { error "engine_idle is not on a reset-to-0 scan flip-flop" }
set idle_d [$idle_reg findITerm D]
set old_net [$idle_d getNet]
set start_net [[$start_reg findITerm Q] getNet]
if {[$start_net getName] ne "u_sequencer.refit_start"} { error "refit_start's register drives [$start_net getName]" }

# full modules: every cell of the mix present and none driving a port or a cell outside the spares
proc drives_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    foreach load [$net getITerms] {
      if {![string match ${::spare_prefix}* [[$load getInst] getName]]} { return 1 }
    }
  }
  return 0
}
set modules [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(x\\d+_y\\d+)_(.*)_\\d+\$" [$inst getName] -> module kind]} {
    dict lappend modules $module $inst
  }
}
set full {}
dict for {module insts} $modules {
  set counts [dict create]
  set used 0
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
    if {[drives_net $inst]} { set used 1 }
  }
  set whole [expr {!$used}]
  dict for {master count} $spare_mix {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} { set whole 0 }
  }
  if {$whole} { lappend full $module }
}
puts "[llength $full] full spare modules of [dict size $modules]"

# a module's distance is the sum of the distances from its mux2 cells to the two registers
set ranked {}
foreach module $full {
  foreach inst [dict get $modules $module] {
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_1"} continue
    lappend ranked [list [expr {[distance $inst $idle_reg] + [distance $inst $start_reg]}] $module $inst]
  }
}
set ranked [lsort -real -index 0 $ranked]
set nearest [lindex $ranked 0 0]

# the tie nets that hold a spare's inputs
proc tie_inputs {inst} {
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend ties [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  return $ties
}

# a pin leaves its net, which may be a dont-touch tie net
proc release {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# spare cells are kept from the repair stages by a dont-touch flag, which is lifted while they are wired
proc connect_mux {mux new_net} {
  $mux setDoNotTouch 0
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal]} { release $iterm }
  }
  [$mux findITerm A0] connect $::old_net
  [$mux findITerm A1] connect $::start_net
  [$mux findITerm S] connect $::start_net
  $::idle_d disconnect
  $::idle_d connect $new_net
  [$mux findITerm X] connect $new_net
  $mux setDoNotTouch 1
}

proc restore_mux {mux ties new_net} {
  $mux setDoNotTouch 0
  foreach iterm [$mux getITerms] { if {[$iterm getNet] ne "NULL"} { release $iterm } }
  foreach {pin net} $ties {
    $net setDoNotTouch 0
    [$mux findITerm $pin] connect $net
    $net setDoNotTouch 1
  }
  $::idle_d disconnect
  $::idle_d connect $::old_net
  $mux setDoNotTouch 1
}

# modules within 10 um of the nearest are equal, and their mux2 cells are ranked by the setup slack that
# each leaves on the changed paths, by placement estimates: the smaller of engine_idle's D pin and
# refit_start's Q pin
set new_net [odb::dbNet_create $block eco_engine_idle_next]
set candidates {}
foreach entry $ranked {
  lassign $entry length module mux
  if {$length > $nearest + 10.0} break
  set ties [tie_inputs $mux]
  connect_mux $mux $new_net
  estimate_parasitics -placement
  set slack [expr {min([get_property [get_pins {engine_idle$_DFF_PP1_/D}] slack_max],
                       [get_property [get_pins {u_sequencer.refit_start$_DFF_PP0_/Q}] slack_max])}]
  restore_mux $mux $ties $new_net
  lappend candidates [list $slack $module $mux $length]
  puts [format "candidate %s %s: %.1f um, slack %.3f ns" $module [$mux getName] $length $slack]
}

# the patch takes them in this order from a fresh copy of the start, since the trials leave the tie nets'
# pins reordered, and passes over a cell whose pins the router can't reach without moving another net
set candidates [lsort -real -decreasing -index 0 $candidates]
set out [open $flow_dir/eco_choice.tcl w]
puts $out "set eco_muxes {[lmap entry $candidates { [lindex $entry 2] getName }]}"
close $out
set out [open $flow_dir/choice.rpt w]
puts $out "rank module mux distance_um slack_ns"
set rank 0
foreach entry $candidates {
  lassign $entry slack module cell length
  puts $out [format "%d %s %s %.1f %.3f" [incr rank] $module [$cell getName] $length $slack]
}
close $out
