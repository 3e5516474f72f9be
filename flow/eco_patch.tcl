source flow/settings.tcl
load_scenes start
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]
set db [ord::get_db]

# every cell of the start keeps its place; fill makes room for the new cells and comes back at the finish
set start_status [dict create]
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }
remove_fillers
global_route -start_incremental

# nets whose pins change are rerouted; cells that lose their loads are swept
set ::touched [dict create]
set ::sweep {}
set ::added {}
set ::eco_nets [dict create]

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "the layout has no cell $name" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

proc disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  touch $net
  $iterm disconnect
  set driver [driver_of $net]
  if {$driver ne "NULL"} { lappend ::sweep [$driver getName] }
}

# a cone input: the layout's net on a register's or macro's output, or on a port
proc eco_leaf {name kind object pin} {
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $object]
    if {$bterm eq "NULL"} { error "the layout has no port $object" }
    set net [$bterm getNet]
  } else {
    set iterm [find_iterm [find_inst $object] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "${name}_leaf"]
      $iterm connect $net
    }
  }
  dict set ::eco_nets $name $net
}

proc eco_net {name} {
  if {![dict exists $::eco_nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    dict set ::eco_nets $name $net
  }
  return [dict get $::eco_nets $name]
}

proc eco_cell {name master_name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "cell $name exists already" }
  foreach {pin net_name} $connections {
    set net [eco_net $net_name]
    [find_iterm $inst $pin] connect $net
    touch $net
  }
  lappend ::added $inst
}

proc eco_register {name net_name} {
  set iterm [find_iterm [find_inst $name] D]
  disconnect $iterm
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

source $::env(ECO_CONES)

# a register that the new netlist lacks leaves its scan chain joined around it
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc sweep_dead {} {
  set removed 0
  while {[llength $::sweep]} {
    set name [lindex $::sweep 0]
    set ::sweep [lrange $::sweep 1 end]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set outputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} { set live 1 }
      lappend outputs $net
    }
    if {$live || ![llength $outputs]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        disconnect $iterm
      }
    }
    lappend ::removed_cells "$name [$master getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
  return $removed
}

set ::removed_cells {}

# a removed register's own input cone goes first, since it holds the register's feedback
foreach name $eco_removed { disconnect [find_iterm [find_inst $name] D] }
sweep_dead

foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_net [[find_iterm $inst SCD] getNet]
  set q_net [[find_iterm $inst Q] getNet]
  foreach iterm [loads_of $q_net] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      error "$name still drives [[$iterm getInst] getName] [[$iterm getMTerm] getName] beyond its scan chain"
    }
    $iterm disconnect
    $iterm connect $scan_net
    puts "scan chain joined around $name at [[$iterm getInst] getName]"
  }
  touch $scan_net
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      disconnect $iterm
    }
  }
  lappend ::removed_cells "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  dict unset ::touched [$q_net getName]
  odb::dbNet_destroy $q_net
}
sweep_dead

# new cells start at the mean of the cells that they connect to, then go to the nearest free sites
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
for {set round 0} {$round < 20 && [dict size $placed] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed $name]} continue
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] < [llength $added]} { error "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour" }

foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# new cells keep out of the SRAMs' halos, as the placed cells do
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach cell $added {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo_dbu && [$cell_box xMax] > [$box xMin] - $halo_dbu &&
        [$cell_box yMin] < [$box yMax] + $halo_dbu && [$cell_box yMax] > [$box yMin] - $halo_dbu} {
      error "[$cell getName] lies in the halo of [$inst getName]"
    }
  }
}
global_connect

# only the nets whose pins changed are routed again
set rerouted 0
dict for {name unused} $::touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $flow_dir/6_route_antenna.rpt

set out [open $flow_dir/patch.rpt w]
puts $out "cells added [llength $added], cells removed [llength $::removed_cells], nets rerouted $rerouted"
foreach inst $added {
  lassign [centre $inst] x y
  puts $out [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach line $::removed_cells { puts $out "removed $line" }
dict for {name unused} $::touched { puts $out "rerouted $name" }
close $out

write_db $flow_dir/6_route.odb
