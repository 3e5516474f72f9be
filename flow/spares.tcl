# spare modules, one in each tile of the core whose rows are mostly free of macros and halos
# every input is tied low through tie cells and every output is left open; the flip-flops are scan
# flip-flops held in reset with the clock tied low, so they stay off the clock tree and the chains

set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# row area and its centre in each tile
set tiles [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
    set x0 [expr {max($x, [$box xMin])}]
    set x1 [expr {min($x + $pitch, [$box xMax])}]
    if {$x1 <= $x0} continue
    set column [expr {($x - [$core xMin]) / $pitch}]
    set line [expr {([$box yMin] - [$core yMin]) / $pitch}]
    set area [expr {double($x1 - $x0) * [$box dy]}]
    set key [format "x%02d_y%02d" $column $line]
    lassign [expr {[dict exists $tiles $key] ? [dict get $tiles $key] : {0.0 0.0 0.0}}] sum sum_x sum_y
    dict set tiles $key [list [expr {$sum + $area}] [expr {$sum_x + $area * ($x0 + $x1) / 2.0}] \
      [expr {$sum_y + $area * ([$box yMin] + [$box yMax]) / 2.0}]]
  }
}

proc new_tie {prefix count} {
  set tie [odb::dbInst_create $::block [$::db findMaster $::spare_tie] ${prefix}tielo_$count]
  set net [odb::dbNet_create $::block ${prefix}low_$count]
  [$tie findITerm L_LO] connect $net
  return [list $tie $net]
}

set modules 0
set cells 0
set module_centres {}
set tile_area [expr {double($pitch) * $pitch}]
foreach key [lsort [dict keys $tiles]] {
  lassign [dict get $tiles $key] area sum_x sum_y
  if {$area < $spare_min_rows * $tile_area} continue
  set prefix ${spare_prefix}${key}_
  set centre_x [expr {$sum_x / $area}]
  set centre_y [expr {$sum_y / $area}]

  # the module's cells in four short rows about the centre
  set insts {}
  dict for {master count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend insts [odb::dbInst_create $block [$db findMaster $master] ${prefix}[string map {sg13g2_ ""} $master]_$k]
    }
  }
  set inputs 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { incr inputs }
    }
  }
  set ties {}
  set nets {}
  for {set k 0} {$k < ($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr k} {
    lassign [new_tie $prefix $k] tie net
    lappend ties $tie
    lappend nets $net
  }
  set used 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [lindex $nets [expr {$used / $spare_tie_fanout}]]
      incr used
    }
  }

  set all [concat $insts $ties]
  set width 0
  foreach inst $all { incr width [[$inst getMaster] getWidth] }
  set line_width [expr {$width / 4 + 4 * $site_width}]
  set x0 [expr {round(($centre_x - $line_width / 2.0) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(($centre_y - [$core yMin]) / $row_height - 2) * $row_height}]
  set x $x0
  foreach inst $all {
    if {$x - $x0 + [[$inst getMaster] getWidth] > $line_width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }

  # the flip-flops stay free of dont_touch, since the tree builder stops on one
  foreach inst $all {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
  }
  foreach net $nets { set_dont_touch [get_nets [$net getName]] }
  # the module's centre as the floorplan rules take it, from its cells without the ties
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend module_centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  incr modules
  incr cells [llength $all]
}
puts [format "spares: %d modules of %d cells on a %.0f um grid, %d cells in all" \
  $modules [expr {$modules ? $cells / $modules : 0}] $spare_pitch $cells]

# a unit whose registers stand in a small cluster, such as the reset synchronizer beside its pins at the
# core's edge, can have fewer modules within reach than a fix takes; its registers then move to the middle
# of the modules nearest to them. A large unit that falls short stops the flow, since moving it would
# break its placement.
set reach [expr {$spare_reach * $dbu}]
set unit_boxes [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![regexp {^(u_[a-z_]+)} $name -> unit]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $unit_boxes $unit]} { dict set unit_boxes $unit [list $x $y $x $y] }
  lassign [dict get $unit_boxes $unit] x0 y0 x1 y1
  dict set unit_boxes $unit [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  dict lappend unit_cells $unit $inst
}
dict for {unit box} $unit_boxes {
  lassign $box x0 y0 x1 y1
  set distances {}
  foreach centre $module_centres {
    lassign $centre cx cy
    set dx [expr {max(0, max($x0 - $cx, $cx - $x1))}]
    set dy [expr {max(0, max($y0 - $cy, $cy - $y1))}]
    lappend distances [list [expr {$dx + $dy}] $cx $cy]
  }
  set distances [lsort -real -index 0 $distances]
  set near 0
  foreach entry $distances { if {[lindex $entry 0] <= $reach} { incr near } }
  if {$near >= $spare_fix_modules} continue
  if {[llength $distances] < $spare_fix_modules || ($x1 - $x0) + ($y1 - $y0) > $reach} {
    error "spares: unit $unit has $near full modules within reach of its registers, $spare_fix_modules wanted, and is too large to move"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach entry [lrange $distances 0 [expr {$spare_fix_modules - 1}]] {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set shift_x [expr {round($sum_x / $spare_fix_modules - ($x0 + $x1) / 2.0)}]
  set shift_y [expr {round($sum_y / $spare_fix_modules - ($y0 + $y1) / 2.0)}]
  foreach inst [dict get $unit_cells $unit] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
  puts [format "spares: %s had %d full modules within reach; its %d registers moved by (%.1f, %.1f) um to the middle of the nearest %d" \
    $unit $near [llength [dict get $unit_cells $unit]] [expr {$shift_x / double($dbu)}] [expr {$shift_y / double($dbu)}] $spare_fix_modules]
}
