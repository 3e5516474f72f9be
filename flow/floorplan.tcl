source flow/settings.tcl
read_libraries
read_verilog $flow_dir/synth.v
link_design $::env(TOP)
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round(double($value) / $step) * $step} }

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline fixed at RTL freeze, since the chip places the macro by it
set die_width 2272.32
set die_height 1417.50
set margin_x 10.08
set margin_y 11.34
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# logic of each band, for the height of bands A and B
proc group_area {patterns} {
  set total 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $total
}
set band_a_area [group_area {*lane* *u_window* *u_sequencer*}]
set band_b_area [group_area {*u_normalizer* *u_sorter* *u_refit* *u_regs* *u_result* *u_ahb*}]

# macro rows from the north edge down; pins face the bands
proc macro {name} {
  foreach inst [$::block getInsts] {
    if {[$inst getName] eq "$name.u_macro" || [string match "${name}*u_macro" [$inst getName]]} {
      if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { return $inst }
    }
  }
  error "no SRAM macro under $name"
}
set gap 2.4

# the orientations below assume every SRAM signal pin on the bottom edge in R0
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} { error "[$master getName] pin [$mterm getName] is off the bottom edge" }
      }
    }
  }
}
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

set rows {
  R1 R0 {u_full_mem0 u_full_mem1}
  R2 MX {u_full_mem2 u_full_mem3}
  R3 R0 {u_mid_mem u_tmpl_mem}
  R4 MX {u_coarse_mem u_cand_mem}
}
dict for {row spec} [dict create {*}[concat {*}[lmap {row orient names} $rows {list $row [list $orient $names]}]]] {
  lassign $spec orient names
  set height 0.0
  foreach name $names { set height [expr {max($height, [microns [[[macro $name] getMaster] getHeight]])}] }
  dict set row_height $row $height
}

set free_height [expr {$core_height - [tcl::mathop::+ {*}[dict values $row_height]] - $gap}]
set band_share [expr {$band_a_area + $band_b_area > 0 ? $band_a_area / ($band_a_area + $band_b_area) : 0.5}]
set share_a [snap [expr {max(2 * $halo + 30.0, min($free_height - 2 * $halo - 30.0, $free_height * $band_share))}] 0.01]

# band A is held at the height that the released netlists gave, so the macros keep their places
set band_a 709.39
set band_b [expr {$free_height - $band_a}]
puts [format "band A %.2f um for %.0f um2 of logic (%.2f um by share), band B %.2f um for %.0f um2" \
  $band_a $band_a_area $share_a $band_b $band_b_area]

set row_top [dict create \
  R1 $core_top \
  R2 [expr {$core_top - [dict get $row_height R1] - $band_a}] \
  R3 [expr {$core_top - [dict get $row_height R1] - $band_a - [dict get $row_height R2] - $gap}] \
  R4 [expr {$core_bottom + [dict get $row_height R4]}]]

# R4 stands on the south edge, so its shorter macro keeps its pins on the band side
set row_floor [dict create R4 $core_bottom]

foreach {row orient names} $rows {
  set right $core_right
  foreach name [lreverse $names] {
    set inst [macro $name]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set x [snap [expr {$right - $width}] 0.005]
    set y [snap [expr {[dict get $row_top $row] - $height}] 0.005]
    if {[dict exists $row_floor $row]} { set y [dict get $row_floor $row] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set right [expr {$x - $gap}]
    puts [format "%s %s at %.3f %.3f %s" $row $name $x $y $orient]
  }
}

# halos the placer may not use
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max($core_left, [microns [$box xMin]] - $halo)}]
  set y0 [expr {max($core_bottom, [microns [$box yMin]] - $halo)}]
  set x1 [expr {min($core_right, [microns [$box xMax]] + $halo)}]
  set y1 [expr {min($core_top, [microns [$box yMax]] + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# west column, west of every macro
set west_column 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set left [microns [[$inst getBBox] xMin]]
    if {$west_column == 0.0 || $left < $west_column} { set west_column $left }
  }
}
set west_column [expr {$west_column - $halo}]
set coarse_left [expr {[microns [[[macro u_coarse_mem] getBBox] xMin]] - $halo}]
set band_b_bottom [expr {$core_bottom + [dict get $row_height R4] + $halo}]
set band_b_top [expr {[dict get $row_top R3] - [dict get $row_height R3] - $halo}]
puts [format "west column %.1f um wide" [expr {$west_column - $core_left}]]

# pins
set regions [dict create \
  pix_* left:* \
  res_* right:[format %.2f-%.2f $band_b_bottom $band_b_top] \
  clk bottom:[format %.2f-%.2f $core_left $west_column]]

# every signal pin stands where the block's LEF has it, since the chip is floorplanned around them
set lef_file views/$::env(TOP).lef
set lef [open $lef_file]
set pin ""
set layer ""
set lef_pins [dict create]
while {[gets $lef line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> name]} { set pin $name }
  if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} { set pin "" }
  if {$pin eq ""} continue
  if {[regexp {^\s+LAYER (\S+) ;} $line -> name]} { set layer $name }
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend lef_pins $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
close $lef

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $lef_pins $name]} { error "port $name has no pin in $lef_file" }
  set shapes [dict get $lef_pins $name]
  if {[llength $shapes] != 1} { error "port $name has [llength $shapes] shapes in $lef_file" }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set region pin_side
  dict for {pattern side} $regions {
    if {[string match $pattern $name]} { set region $side }
  }
  if {$region eq "pin_side"} { set region bottom:[format %.2f-%.2f $core_left $coarse_left] }
  lassign [split $region :] side span
  set edge [dict get {left 0 right 1 bottom 2} $side]
  set inside [expr {$span eq "*" ? 1 : 0}]
  if {!$inside} {
    lassign [split $span -] low high
    set along [expr {$side eq "bottom" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
    set inside [expr {$along >= $low && $along <= $high}]
  }
  set on_edge [lindex [list [expr {$x0 == 0}] [expr {$x1 == $die_width}] [expr {$y0 == 0}]] $edge]
  if {!$inside || !$on_edge} { error "pin $name of $lef_file lies outside its region $region" }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
}
puts "[dict size $lef_pins] pins of $lef_file, supplies included"

write_db $flow_dir/1_floorplan.odb
