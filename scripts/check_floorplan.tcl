# floorplan and scan rules on the placed layout; run in openroad from the project root
set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr ::failures
  }
}

# one layout a run: the floorplan after the scan swap for utilization, else the placed one
set flow $::env(FLOW)
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "placed"}]
set default [dict get {floorplan 2_scan.def placed 4_place.def spares 7_final.def} $part]
# spare cells that a metal ECO has wired into the logic, which then count as logic
set used_spares [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : {}}]
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow/$default"}]
foreach file [list $layout flow/settings.tcl] {
  if {![file exists $file]} { puts "FAIL input $file is missing"; exit 1 }
}

# the flow's own settings
set ::env(THREADS) 1
source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc area {box} { expr {[microns [$box getDX]] * [microns [$box getDY]]} }

proc core_box {block} {
  set rows [$block getRows]
  if {![llength $rows]} { error "no placement rows" }
  set box [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}

read_def $layout
set block [ord::get_db_block]

# utilization after the scan swap
if {$part eq "floorplan"} {
  lassign [core_box $block] x0 y0 x1 y1
  set core_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  set used 0.0
  foreach inst [$block getInsts] { set used [expr {$used + [area [$inst getBBox]]}] }
  set measured [expr {$used / $core_area}]
  verdict utilization [expr {abs($measured - $utilization) <= 0.005}] \
  [format "%.2f%% of the core at the floorplan, target %.2f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
  puts "floorplan check: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

set dbu [$block getDbUnitsPerMicron]
lassign [core_box $block] core_left core_bottom core_right core_top
set die [$block getDieArea]

# macros: rows, orientations, edges, grid
set rows {
  R1 R0 {u_full_mem0 u_full_mem1}
  R2 MX {u_full_mem2 u_full_mem3}
  R3 R0 {u_mid_mem u_tmpl_mem}
  R4 MX {u_coarse_mem u_cand_mem}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
proc find_macro {name} {
  foreach {full inst} $::macros { if {[string match "${name}*" $full]} { return $inst } }
  return ""
}
set row_boxes {}
foreach {row orient names} $rows {
  set previous ""
  foreach name $names {
    set inst [find_macro $name]
    if {$inst eq ""} { verdict "macro $name" 0 "is missing"; continue }
    set box [$inst getBBox]
    verdict "macro $name orientation" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], $row wants $orient"
    set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    verdict "macro $name grid" $grid "at [microns [$box xMin]] [microns [$box yMin]]"
    verdict "macro $name status" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    if {$previous ne ""} {
      verdict "macro $name order" [expr {[$box xMin] >= [[$previous getBBox] xMax]}] "east of [$previous getName]"
    }
    set previous $inst
    dict lappend row_boxes $row $box
  }
  if {$previous ne ""} {
    verdict "row $row east edge" [expr {[[$previous getBBox] xMax] == $core_right}] "flush with the core's east edge"
  }
}
proc row_span {boxes} {
  list [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}
if {[dict size $row_boxes] == 4} {
  lassign [row_span [dict get $row_boxes R1]] r1_bottom r1_top
  lassign [row_span [dict get $row_boxes R2]] r2_bottom r2_top
  lassign [row_span [dict get $row_boxes R3]] r3_bottom r3_top
  lassign [row_span [dict get $row_boxes R4]] r4_bottom r4_top
  verdict "row R1 north edge" [expr {$r1_top == $core_top}] "flush with the core's north edge"
  verdict "row R4 south edge" [expr {$r4_bottom == $core_bottom}] "flush with the core's south edge"
  verdict "band A" [expr {$r2_top < $r1_bottom - 2 * $halo * $dbu}] "between R1 and R2"
  verdict "rows R2 and R3" [expr {$r3_top <= $r2_bottom && $r2_bottom - $r3_top <= 5 * $dbu}] "back to back"
  verdict "band B" [expr {$r4_top < $r3_bottom - 2 * $halo * $dbu}] "between R3 and R4"
}

# halos free of cells
set intruders {}
set halo_dbu [expr {round($halo * $dbu)}]
set halos [lmap {name inst} $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach zone $halos {
    lassign $zone hx0 hy0 hx1 hy1
    if {[$box xMin] < $hx1 && [$box xMax] > $hx0 && [$box yMin] < $hy1 && [$box yMax] > $hy0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict halos [expr {![llength $intruders]}] "[llength $intruders] cells inside a ${halo} um halo [lrange $intruders 0 4]"

# pins on their sides
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want bottom
  if {[string match pix_* $name]} { set want left }
  if {[string match res_* $name]} { set want right }
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { lappend sides left }
      if {[$box xMax] == [$die xMax]} { lappend sides right }
      if {[$box yMin] == [$die yMin]} { lappend sides bottom }
      if {[$box yMax] == [$die yMax]} { lappend sides top }
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend misplaced "$name on $layer" }
    }
  }
  if {$sides ne [list $want]} { lappend misplaced "$name on '$sides', wants $want" }
}
verdict "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# scan flops
proc driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
  return ""
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set pin [driver $net]
    if {$pin eq ""} { return "" }
    set inst [$pin getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}
# back through buffers and inverter pairs to a port or a cell
proc through_buffers {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? {inverted ""} : [list port [$bterm getName]]}]
      }
    }
    set pin [driver $net]
    if {$pin eq ""} { return {none ""} }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [expr {$inverted ? {inverted ""} : [list inst $inst]}]
  }
  return {none ""}
}
# a spare cell has the spare prefix and drives no other cell than spares, its module's ties driving the
# inputs; it is left out of the scan rules, and a cell with the prefix that drives logic or a port fails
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
set plain {}
set scan_flops {}
set loose_enable {}
set spares 0
set spare_flops 0
set driving {}
set wired {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    if {[drives_net $inst] && [$inst getName] in $used_spares} {
      lappend wired [$inst getName]
    } elseif {[drives_net $inst]} {
      lappend driving [$inst getName]
    } else {
      incr spares
      if {[string match sg13g2_sdf* $master]} { incr spare_flops }
      continue
    }
  }
  if {[regexp {^sg13g2_(df|dlh|dll)} $master]} { lappend plain [$inst getName] }
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
    if {[through_buffers [[$inst findITerm SCE] getNet]] ne {port scan_en}} { lappend loose_enable [$inst getName] }
  }
}
verdict "spare cells" [expr {![llength $driving] && [llength $wired] == [llength $used_spares]}] \
  "$spares spare cells, $spare_flops of them flip-flops, left out of the scan rules; [llength $driving] spare-named cells drive logic or a port [lrange $driving 0 4]; [llength $wired] of [llength $used_spares] cells used by an ECO drive logic"
if {$part ne "spares"} {
verdict "scan flops" [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flip-flops, [llength $plain] others [lrange $plain 0 4]"
verdict "scan enable" [expr {![llength $loose_enable]}] "[llength $loose_enable] scan flip-flops not on scan_en [lrange $loose_enable 0 4]"

# chains from scan_out back to scan_in
set seen {}
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set out [$block findBTerm "scan_out\[$k\]"]
  if {$out eq "NULL"} { verdict "chain $k" 0 "no scan_out\[$k\]"; continue }
  set net [$out getNet]
  set flops {}
  set domains {}
  set end ""
  while 1 {
    lassign [through_buffers $net] kind what
    if {$kind eq "port"} { set end $what; break }
    if {$kind ne "inst" || ![string match sg13g2_sdf* [[$what getMaster] getName]] || [dict exists $seen [$what getName]]} {
      set end "[expr {$kind eq "inst" ? [$what getName] : "nothing"}]"
      break
    }
    dict set seen [$what getName] $k
    lappend flops $what
    dict incr domains [clock_port [$what findITerm CLK]]
    set net [[$what findITerm SCD] getNet]
  }
  set want [expr {$k == 7 ? "hclk" : "clk"}]
  set ok [expr {$end eq "scan_in\[$k\]" && [dict keys $domains] eq [list $want]}]
  set last [expr {[llength $flops] ? [[lindex $flops 0] getName] : ""}]
  if {[regexp {sync[^.]*\.?[^.]*stage1|stage1[^.]*sync} $last]} { set ok 0 }
  verdict "chain $k" $ok "[llength $flops] flip-flops from $end, clocks $domains, last $last"
  if {$k < 7} { lappend lengths [llength $flops] }
}
verdict "chains cover" [expr {[dict size $seen] == [llength $scan_flops]}] \
  "[dict size $seen] of [llength $scan_flops] scan flip-flops on a chain"
if {[llength $lengths] == 7} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict "chain balance" [expr {$longest > 0 && ($longest - $shortest) <= 0.10 * $longest}] "chains 0 to 6 hold $shortest to $longest"
}

# routing layers
verdict "signal layers" [expr {$signal_layers eq "Metal1-Metal5"}] "the flow routes signals on $signal_layers"
set high {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { lappend high "[$net getName] on TopMetal2" }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend high "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
      }
    }
  } elseif {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} { lappend high "[$net getName] above Metal5" }
    }
  }
}
verdict "layers" [expr {![llength $high]}] "[llength $high] faults [lrange $high 0 4]"

}

# spare modules: each holds the whole mix, and every functional register has a full module within one pitch;
# a module that an ECO used lacks exactly its used cells
if {$part in {placed spares}} {
  set modules [dict create]
  set used_modules [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[regexp "^${spare_prefix}(x\\d+_y\\d+)_(.*)_\\d+\$" $name -> module kind] && $name in $used_spares} {
      dict lappend used_modules $module sg13g2_$kind
    } elseif {[regexp "^${spare_prefix}(x\\d+_y\\d+)_(.*)_\\d+\$" $name -> module kind] && ![drives_net $inst]} {
      dict lappend modules $module [list sg13g2_$kind $x $y]
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend registers [list $name $x $y]
    }
  }
  set full {}
  set partial {}
  set used_full {}
  dict for {module cells} $modules {
    set counts [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      lassign $cell kind x y
      dict incr counts $kind
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set whole 1
    set used [expr {[dict exists $used_modules $module] ? [dict get $used_modules $module] : {}}]
    foreach master $used { dict incr counts $master }
    dict for {master count} $spare_mix {
      if {![dict exists $counts $master] || [dict get $counts $master] != $count} { set whole 0 }
    }
    if {$whole && ![llength $used]} {
      lappend full [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    } elseif {$whole} {
      lappend used_full $module
    } else {
      lappend partial $module
    }
  }
  verdict "spare modules" [expr {[llength $full] && ![llength $partial]}] \
    "[llength $full] full modules, [llength $used_full] used by an ECO [lrange $used_full 0 4], [llength $partial] incomplete [lrange $partial 0 4]"
  set worst 0.0
  set far ""
  foreach register $registers {
    lassign $register name x y
    set nearest Inf
    foreach centre $full {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set far $name
    }
  }
  set reach [microns $worst]
  verdict "spare reach" [expr {[llength $full] && $reach <= $spare_reach}] \
    [format "%.1f um from %s to the nearest full module, bound %.0f um, %d registers" $reach $far $spare_reach [llength $registers]]

  # full modules within the reach of each unit's registers, enough for a fix of release 1.1's size
  set units [dict create]
  foreach register $registers {
    lassign $register name x y
    if {![regexp {^(u_[a-z_]+)} $name -> unit]} continue
    if {![dict exists $units $unit]} { dict set units $unit [list $x $y $x $y] }
    lassign [dict get $units $unit] x0 y0 x1 y1
    dict set units $unit [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  set margin [expr {$spare_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set short {}
  set counts {}
  dict for {unit box} $units {
    lassign $box x0 y0 x1 y1
    set near 0
    foreach centre $full {
      lassign $centre cx cy
      set dx [expr {max(0, max($x0 - $cx, $cx - $x1))}]
      set dy [expr {max(0, max($y0 - $cy, $cy - $y1))}]
      if {$dx + $dy <= $margin} { incr near }
    }
    lappend counts "$unit $near"
    if {$near < $spare_fix_modules} { lappend short $unit }
  }
  verdict "spare cover" [expr {![llength $short]}] \
    "full modules within the reach of each unit's registers, $spare_fix_modules wanted: [join $counts {, }]"
}

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
