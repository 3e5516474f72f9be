# decap in the free sites of each tile in proportion to the power of the tile's cells, so that the
# capacitance stands beside the current; a tile that is full passes its share on to the others

set dbu [$block getDefUnits]
set tile [expr {round($decap_tile * $dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set db [ord::get_db]

# power of each cell at the slow corner and the default activity, by tile
with_output_to_variable text { report_power -scene func_slow -instances [get_cells *] -digits 9 }
set power [dict create]
foreach line [split $text \n] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} continue
  set inst [$block findInst [lindex $line 4]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  dict set power $key [expr {([dict exists $power $key] ? [dict get $power $key] : 0.0) + [lindex $line 3]}]
}

# free stretches of each row, cut at the tile edges
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach piece [concat $used [list [list [$box xMax] [$box xMax]]]] {
    lassign $piece start end
    set start [expr {min($start, [$box xMax])}]
    while {$x < $start} {
      set edge [expr {[$box xMin] + (($x / $tile + 1) * $tile - [$box xMin] + $site - 1) / $site * $site}]
      set edge [expr {min($start, $edge)}]
      if {$edge - $x >= 4 * $site} {
        dict lappend gaps [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $edge $y [$row getOrient]]
      }
      set x $edge
    }
    set x [expr {max($x, $end)}]
  }
}

# the target shared out by power, over the tiles that still have room
set room [dict create]
set large_width [[$db findMaster sg13g2_decap_8] getWidth]
set small_width [[$db findMaster sg13g2_decap_4] getWidth]
dict for {key pieces} $gaps {
  set capacity 0.0
  foreach piece $pieces {
    set width [expr {[lindex $piece 1] - [lindex $piece 0]}]
    set large [expr {$width / $large_width}]
    set small [expr {($width - $large * $large_width) / $small_width}]
    set capacity [expr {$capacity + $large * [dict get $decap_cells sg13g2_decap_8] + $small * [dict get $decap_cells sg13g2_decap_4]}]
  }
  dict set room $key $capacity
}
set share [dict create]
set left $decap_target_pf
for {set round 0} {$round < 20 && $left > 0.1} {incr round} {
  set open 0.0
  dict for {key capacity} $room {
    set given [expr {[dict exists $share $key] ? [dict get $share $key] : 0.0}]
    if {$given < $capacity && [dict exists $power $key]} { set open [expr {$open + [dict get $power $key]}] }
  }
  if {$open <= 0.0} break
  set placed 0.0
  dict for {key capacity} $room {
    set given [expr {[dict exists $share $key] ? [dict get $share $key] : 0.0}]
    if {$given >= $capacity || ![dict exists $power $key]} continue
    set more [expr {min($capacity - $given, $left * [dict get $power $key] / $open)}]
    dict set share $key [expr {$given + $more}]
    set placed [expr {$placed + $more}]
  }
  set left [expr {$left - $placed}]
}

# cells into the stretches, the larger first
set large [$db findMaster sg13g2_decap_8]
set small [$db findMaster sg13g2_decap_4]
set count 0
set total 0.0
dict for {key wanted} $share {
  foreach piece [dict get $gaps $key] {
    lassign $piece x end y orient
    foreach master [list $large $small] {
      set value [dict get $decap_cells [$master getName]]
      while {$wanted >= $value / 2 && $x + [$master getWidth] <= $end} {
        set inst [odb::dbInst_create $block $master decap_$count]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        incr count
        set wanted [expr {$wanted - $value}]
        set total [expr {$total + $value}]
      }
    }
  }
}
puts [format "decap: %d cells, %.0f pF, in %d of %d tiles with cells" $count $total [dict size $share] [dict size $power]]
