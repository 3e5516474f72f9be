source flow/settings.tcl
load_scenes start
set_wire_values
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/eco_choice.tcl

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "the layout has no cell $name" }
  return $inst
}

# a pin leaves its net, which may be a dont-touch tie net
proc release {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# engine_idle's register holds its complement (see flow/eco_choose.tcl), so the new D is the old D or
# refit_start, from a spare mux2 with refit_start on S and A1
set idle_reg [find_inst {engine_idle$_DFF_PP1_}]
set start_reg [find_inst {u_sequencer.refit_start$_DFF_PP0_}]
set mux [find_inst [lindex $eco_muxes $::env(ECO_ATTEMPT)]]
set idle_d [$idle_reg findITerm D]
set old_net [$idle_d getNet]
set start_net [[$start_reg findITerm Q] getNet]

# refit_start keeps its wires: a branch net takes the mux's two pins and refit_start's load nearest to the
# mux, and is joined to refit_start once routed
set branch_load ""
set nearest 0
lassign [centre $mux] mux_x mux_y
foreach iterm [$start_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [centre [$iterm getInst]] x y
  set length [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$branch_load eq "" || $length < $nearest} {
    set branch_load $iterm
    set nearest $length
  }
}

set ties {}
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal]} { lappend ties [$iterm getNet] }
}
set ties [lsort -unique $ties]

# every net's wires are fixed but those that the patch routes, so the router leaves them as they are
set routed [dict create]
foreach net [concat [list $old_net] $ties] { dict set routed [$net getName] $net }
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
  $net setWireType FIXED
}

# the patch
$mux setDoNotTouch 0
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal]} { release $iterm }
}
set new_net [odb::dbNet_create $block eco_engine_idle_next]
set branch [odb::dbNet_create $block eco_refit_start_branch]
$branch_load disconnect
$branch_load connect $branch
[$mux findITerm A0] connect $old_net
[$mux findITerm A1] connect $branch
[$mux findITerm S] connect $branch
$idle_d disconnect
$idle_d connect $new_net
[$mux findITerm X] connect $new_net
$mux setDoNotTouch 1
dict set routed [$new_net getName] $new_net
dict set routed [$branch getName] $branch

# guides over each routed net's pins on the patch's layers, in place of a global route
lassign [split $eco_layers -] bottom_layer top_layer
set tech [[ord::get_db] getTech]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set margin [expr {round($eco_guide_margin * $dbu)}]
set die [$block getDieArea]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set box [odb::Rect [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
  for {set level $bottom_level} {$level <= $top_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer $box 0
  }
}

# the router's layer range is the patch's, which is safe only with every other net fixed, since it reroutes
# nets with wire above its top layer
detailed_route -output_drc $flow_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# the branch joins refit_start: its wire is appended and its pins move over
set branch_wire [$branch getWire]
if {$branch_wire eq "NULL"} { error "the branch to refit_start was not routed" }
[$start_net getWire] append $branch_wire
$mux setDoNotTouch 0
foreach iterm [$branch getITerms] {
  $iterm disconnect
  $iterm connect $start_net
}
$mux setDoNotTouch 1
odb::dbNet_destroy $branch

foreach net [$block getNets] {
  if {[$net getWireType] eq "FIXED"} { $net setWireType ROUTED }
}


# fill that the patch's wires come near is removed on the patch's layers, and those windows are filled again
set file [open flow/fill.json]
set fill_text [read $file]
close $file
set patch_layers {}
for {set level $bottom_level} {$level <= $top_level} {incr level} { lappend patch_layers [[$tech findRoutingLayer $level] getName] }

# a layer's entry of the fill rules, found by its braces
proc layer_rules {text layer} {
  set start [string first "\"$layer\": \{" $text]
  if {$start < 0} { error "flow/fill.json has no rules for $layer" }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}" && [incr depth -1] == 0} { return [string range $text $start $index] }
  }
  error "the rules for $layer in flow/fill.json are not closed"
}
set space_to_wire [dict create]
set entries {}
foreach layer $patch_layers {
  set entry [layer_rules $fill_text $layer]
  if {![regexp {"space_to_non_fill": *([0-9.]+)} $entry -> space]} { error "no space_to_non_fill for $layer" }
  dict set space_to_wire $layer $space
  lappend entries "    $entry"
}

set patched [concat [list $old_net $start_net $new_net] $ties]
set shapes [dict create]
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net $patched {
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "[$net getName] holds a via that is not the technology's" }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $patch_layers} { dict lappend shapes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
  }
}

set removed [dict create]
dict for {layer boxes} $shapes {
  set space [expr {round([dict get $space_to_wire $layer] * $dbu)}]
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  }
  set all_x0 [tcl::mathfunc::min {*}[lmap box $grown { lindex $box 0 }]]
  set all_y0 [tcl::mathfunc::min {*}[lmap box $grown { lindex $box 1 }]]
  set all_x1 [tcl::mathfunc::max {*}[lmap box $grown { lindex $box 2 }]]
  set all_y1 [tcl::mathfunc::max {*}[lmap box $grown { lindex $box 3 }]]
  dict set removed $layer {}
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ne $layer} continue
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    if {$fx0 >= $all_x1 || $fx1 <= $all_x0 || $fy0 >= $all_y1 || $fy1 <= $all_y0} continue
    foreach box $grown {
      lassign $box x0 y0 x1 y1
      if {$fx0 < $x1 && $fx1 > $x0 && $fy0 < $y1 && $fy1 > $y0} {
        dict lappend removed $layer [list $fx0 $fy0 $fx1 $fy1]
        odb::dbFill_destroy $fill
        break
      }
    }
  }
}

# the rules of the patch's layers alone, so that no other layer gets new fill
set file [open $flow_dir/eco_fill.json w]
puts $file "\{\n  \"layers\": \{\n[join $entries ",\n"]\n  \}\n\}"
close $file

set fills_before [llength [$block getFills]]
dict for {layer boxes} $removed {
  foreach box $boxes {
    density_fill -rules $flow_dir/eco_fill.json -area [lmap value $box { ord::dbu_to_microns $value }]
  }
}
set fills_added [expr {[llength [$block getFills]] - $fills_before}]

# checks
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $flow_dir/7_final_antenna.rpt]
drt::check_drc -output_file $flow_dir/7_final_drc.rpt
set drc_text [read [open $flow_dir/7_final_drc.rpt]]
set markers [regexp -all {violation type} $drc_text]
if {!$markers && [string trim $drc_text] ne ""} { error "the router's DRC report holds lines that are not violations" }
puts "final checks: $antennas antenna violations, $markers router markers"

set out [open $flow_dir/patch.rpt w]
puts $out "mux [$mux getName] (candidate [expr {$::env(ECO_ATTEMPT) + 1}]), branch from [[$branch_load getInst] getName]/[[$branch_load getMTerm] getName]"
foreach net $patched { puts $out "net [$net getName]" }
dict for {layer boxes} $removed { puts $out "fill removed $layer [llength $boxes]" }
puts $out "fill added $fills_added"
puts $out "router markers $markers, antenna violations $antennas"
close $out
if {$markers || $antennas} { error "the patched layout breaks $markers design rules and $antennas antenna rules" }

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
report_checks -through [get_pins [$mux getName]/X] -scenes func_slow -path_delay max -digits 3 >> $report
report_checks -through [get_pins [$mux getName]/X] -scenes func_fast -path_delay min -digits 3 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
