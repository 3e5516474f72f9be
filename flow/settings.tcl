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

# both corners and both modes, for the stages from the clock tree on
proc load_scenes {name} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $lib }
  read_db $::flow_dir/$name.odb
  read_modes
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
  }
  set_mode func
}

# after the tree the SRAM clock pins get extra hold uncertainty in the flow alone
proc read_modes {} {
  foreach mode {func shift} {
    set_mode $mode
    read_constraints constraints/$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::sram_hold_margin}] [get_pins [$inst getName]/A_CLK]
      }
    }
  }
  set_mode func
}

# the timer's findings on the constraints; a pin that tie cells hold constant is idle, as the spare
# flip-flops' clock pins are, and is left out
proc timing_setup_findings {} {
  with_output_to_variable text { check_setup -verbose }
  set kept {}
  set heading ""
  set pins {}
  set idle 0
  foreach line [concat [split $text \n] {{}}] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr idle
      } else {
        lappend pins $line
      }
      continue
    }
    if {$heading ne "" && ([llength $pins] || !$idle)} { lappend kept $heading {*}$pins }
    set heading [expr {[string trim $line] eq "" ? "" : $line}]
    set pins {}
    set idle 0
  }
  join $kept \n
}

proc slack_summary {} {
  set lines {}
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend lines [format "%-11s setup %7.3f ns  tns %9.3f ns  hold %7.3f ns  tns %9.3f ns" [$scene name] {*}$values]
  }
  join $lines \n
}

# scenes that miss setup or hold, and pins over a slew, capacitance or fanout limit
proc failing_checks {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  foreach scene [sta::scenes] {
    foreach side {max min} { if {[sta::worst_slack_scene $scene $side] < 0} { incr count } }
  }
  return $count
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dlygate4sd1_1 sg13g2_antennanp}

# spare cells
# a module holds the gates that small logic fixes take, buffers to drive a load and two scan flip-flops
# for a fix that adds state; one module stands in each 130 um tile whose rows cover a fifth of it
set spare_prefix spare_
set spare_pitch 130.0
set spare_min_rows 0.2
set spare_mix {
  sg13g2_inv_1 6 sg13g2_inv_4 2 sg13g2_nand2_1 7 sg13g2_nor2_1 7 sg13g2_o21ai_1 3 sg13g2_a21oi_1 3
  sg13g2_mux2_1 2 sg13g2_xor2_1 2 sg13g2_buf_4 2 sg13g2_sdfrbpq_1 2
}
# farthest that a functional register may stand from a full module, in um
set spare_reach 150.0
# modules that a fix the size of release 1.1's takes: its 80 cells are about 133 gates of the module's
# kinds, and a module holds 34
set spare_fix_modules 4
set spare_tie sg13g2_tielo
# the cells' fanout limit
set spare_tie_fanout 8

# clock gates
# a gate stands at its flip-flops' centre; one whose flip-flops lie on both sides of the middle SRAM rows,
# or spread wider than this, in um of half perimeter, is split into clones, one for each group; at 500 um
# a third of the flip-flops' gates were cloned for no less power at the clock tree and 0.13 ns less setup
set gate_span 1200.0
set gate_clones_most 4

# clock tree
# the cells' fanout limit of 8 holds on clock nets too
set cluster_size 8
set max_skew 0.15
# hold into the SRAMs is repaired 0.1 ns beyond the constraints' hold uncertainty of 0.05 ns
set clock_hold_uncertainty 0.05
set sram_hold_margin 0.1

# global route
# the lower layers carry the cell pins and most short nets
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# percent of the slew and capacitance limits kept in hand, since sign-off's extraction reads long nets
# a little heavier than the flow's
set electrical_margin 10
# setup slack at global route, in ns, that repair after detailed routing is expected to win back
set setup_allowance 0.05

# decap
# the droop budget asks for 1.65 nF beyond the idle logic's own capacitance; each cell's capacitance in pF,
# at the typical corner, is taken from the kit's transistor netlist with its device models
set decap_target_pf 1650.0
# tiles over which decap follows the cells' power, in um
set decap_tile 50.0
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

# detailed route
set route_iterations 64
# setup slack in ns that the repair after routing keeps in hand for the metal fill, which comes later;
# the flow's extraction reads the fill and sign-off's does not
set fill_margin 0.15

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# the kit's extraction rules calibrated against a reference extractor, as sign-off reads them; its
# min, nom and max rule sets come from open tools and give about 2.8 times the wire capacitance
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# wire capacitance of the slow and fast corners against the rules' nominal, as sign-off defines its
# corners; it goes into each SPEF's capacitance unit, so the values stay those of the extraction
set capacitance_unit {slow 1.12 fast 0.88}

# one extraction, written as SPEF for each corner under the given stem and read into that corner's scenes
proc read_extraction {stem} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef ${stem}_typical.spef
  set file [open ${stem}_typical.spef]
  set text [read $file]
  close $file
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT @ PF\n" text] != 1} { error "${stem}_typical.spef has no capacitance unit of 1 PF" }
  dict for {corner unit} $::capacitance_unit {
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT @ PF" "*C_UNIT $unit PF"] $text]
    close $file
  }
  read_extracted $stem
}

# parasitics that an earlier stage extracted, read without a new extraction, so the router's patches stay
proc read_extracted {stem} {
  dict for {corner unit} $::capacitance_unit {
    foreach mode {func shift} { read_spef -corner ${mode}_$corner ${stem}_$corner.spef }
  }
}

# cells and macros, fill and decap left out, over the core
proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $used / (double([$core dx]) * [$core dy])}
}

# metal ECO on spare cells
# the patch's wires keep to the lowest three metals, which a local connection and a row-long run take
set eco_layers Metal1-Metal3
set eco_guide_margin 10.0
