# port figures in the form of a timing model, one corner a run from the project root: for each input and clock
# the setup and hold constraint at the port against the clock at its own port, and for each output the
# clock-to-output delay; run on the routed netlist with its SPEF, or on a wrapper around the Liberty view
set corner $::env(PORTS_CORNER)
set netlist $::env(PORTS_NETLIST)
set top $::env(PORTS_TOP)
set sdc $::env(PORTS_SDC)
set figures $::env(PORTS_FIGURES)
set spef [expr {[info exists ::env(PORTS_SPEF)] ? $::env(PORTS_SPEF) : ""}]
set views [expr {[info exists ::env(PORTS_LIBERTY)] ? $::env(PORTS_LIBERTY) : ""}]
set paths_per_port 100000

set libraries [concat [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner] $views]
foreach file [concat $netlist $spef $sdc $libraries] {
  if {![file exists $file]} { puts "FAIL input $file is missing"; exit 1 }
}
foreach lib $libraries { read_liberty $lib }
read_verilog $netlist
link_design $top
set ::clock_tree_built 1
source $sdc
if {$spef ne ""} { read_spef $spef }

# the margin against the clock at its port, as the clock tree behind the port delays it: data delay from
# the port, less the clock latency, plus the setup or hold time at the end
proc margin {path_end start} {
  set data [expr {[$path_end data_arrival_time] - $start}]
  set latency [$path_end target_clk_delay]
  set check [$path_end margin]
  if {[$path_end min_max] eq "max"} {
    return [expr {$data - $latency + $check}]
  }
  return [expr {$latency - $data + $check}]
}

set out [open $figures w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
    puts $out "clock [get_name $clock] [get_full_name $pin]"
  }
}

# inputs
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set found 0
  foreach {side role} {max setup min hold} {
    foreach edge {rise fall} {
      set path_ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
        -group_path_count $paths_per_port -endpoint_path_count 1]
      set worst {}
      foreach path_end $path_ends {
        set clock [$path_end target_clk]
        if {$clock eq "NULL" || [$path_end is_unconstrained]} continue
        set start [sta::time_ui_sta [get_property [lindex [get_property $path_end points] 0] arrival]]
        set value [margin $path_end $start]
        set name [get_name $clock]
        if {![dict exists $worst $name] || $value > [dict get $worst $name]} { dict set worst $name $value }
      }
      dict for {name value} $worst {
        puts $out [format "input %s %s %s %s %.6f" $port $name $role $edge [sta::time_sta_ui $value]]
        incr found
      }
    }
  }
  if {!$found} { puts $out "input $port - none" }
}

# outputs, from the launching edge
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  set found 0
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1] {
        set clock [get_property $path_end startpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} continue
        set launch [lindex [$clock waveform] 0]
        set value [sta::time_sta_ui [expr {[$path_end data_arrival_time] - $launch}]]
        puts $out [format "output %s %s %s %s %.6f" $port [get_name $clock] $side $edge $value]
        incr found
      }
    }
  }
  if {!$found} { puts $out "output $port - none" }
}
close $out
