# clock gates at their flip-flops
# sourced after global placement; the middle SRAM rows split the clock tree into a north and a south
# part (see flow/cts.tcl), so a gate's flip-flops are grouped by side first and then by spread

set middle_top 0
set middle_bottom 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_full_mem2|u_mid_mem)\.} [$inst getName]]} continue
  set box [$inst getBBox]
  set middle_top [expr {max($middle_top, [$box yMax])}]
  set middle_bottom [expr {$middle_bottom == 0 ? [$box yMin] : min($middle_bottom, [$box yMin])}]
}
if {$middle_top == 0} { error "no middle SRAM row found" }
set middle_y [expr {($middle_top + $middle_bottom) / 2}]
set span_dbu [expr {$gate_span * [$block getDefUnits]}]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# k-means on the sinks' positions, from seeds spread along the wider axis
proc split_sinks {sinks count} {
  set points [lmap sink $sinks { pin_xy $sink }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points { lindex $point $axis }]]
  set seeds {}
  for {set k 0} {$k < $count} {incr k} {
    lappend seeds [lindex $points [lindex $order [expr {(2 * $k + 1) * [llength $order] / (2 * $count)}]]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach sink $sinks point $points {
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $seeds $k] sx sy
        set distance [expr {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set groups [lmap group $groups { if {[llength $group]} { set group } else continue }]
    set seeds [lmap group $groups { centre [lmap sink $group { pin_xy $sink }] }]
    set count [llength $groups]
  }
  return $groups
}

set gates [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { set inst } else continue }]
set clone_count 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {![llength $sinks]} { error "clock gate [$gate getName] drives nothing" }

  # by side, then by spread
  set sides [dict create]
  foreach sink $sinks {
    dict lappend sides [expr {[lindex [pin_xy $sink] 1] > $middle_y ? "north" : "south"}] $sink
  }
  set groups {}
  dict for {side members} $sides {
    set spread [half_perimeter [lmap sink $members { pin_xy $sink }]]
    set count [expr {min($gate_clones_most, int(ceil($spread / $span_dbu)))}]
    if {$count > 1} {
      lappend groups {*}[split_sinks $members $count]
    } else {
      lappend groups $members
    }
  }

  # the gate keeps the largest group, and each other group gets a clone on a net of its own
  set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
      foreach pin {CLK GATE SCE} { [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
      [$inst findITerm GCLK] connect $clone_net
      foreach sink $group {
        $sink disconnect
        $sink connect $clone_net
      }
      incr clone_count
    }
    lassign [centre [lmap sink $group { pin_xy $sink }]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "clock gate %s: %d flip-flops, %d groups" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "[llength $gates] clock gates, $clone_count clones"
