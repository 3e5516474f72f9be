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
  incr modules
  incr cells [llength $all]
}
puts [format "spares: %d modules of %d cells on a %.0f um grid, %d cells in all" \
  $modules [expr {$modules ? $cells / $modules : 0}] $spare_pitch $cells]
