set flow_dir $::env(FLOW)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
}

proc load_stage {name} {
  read_libraries
  read_db $::flow_dir/$name.odb
}

# every object that the constraints name must exist; an empty match stops the stage
proc read_constraints {file} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {![llength $found]} { error "constraint matches nothing: COMMAND $args" }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $file]} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} { error $message }
}

proc set_wire_values {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# floorplan
set utilization 0.53
set halo 20.0

# routing
set signal_layers Metal1-Metal5
