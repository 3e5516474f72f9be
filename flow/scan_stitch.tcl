# scan chains by location: chain 7 holds the hclk flip-flops, chains 0 to 6 share the clk flip-flops evenly

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return [$pin getInst] } }
  return ""
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# a chain that ends on a synchronizer's first stage would let metastability reach scan_out
proc first_stage {inst domain} {
  if {[regexp {sync[^.]*\.?[^.]*stage1|stage1[^.]*sync} [$inst getName]]} { return 1 }
  set source [driver_inst [[$inst findITerm D] getNet]]
  if {$source ne "" && [string match sg13g2_sdf* [[$source getMaster] getName]]} {
    return [expr {[clock_port [$source findITerm CLK]] ne $domain}]
  }
  return 0
}

# snake order over horizontal strips keeps each link short
proc snake {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc stitch_scan_chains {} {
  set block $::block
  set domains {clk {} hclk {}}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} { error "[$inst getName] is clocked from '$port', not clk or hclk" }
    dict lappend domains $port $inst
  }

  set strip [expr {30 * 3780}]
  set clk_flops [snake [dict get $domains clk] $strip]
  set chains {}
  set count [llength $clk_flops]
  for {set k 0} {$k < 7} {incr k} {
    set first [expr {$k * $count / 7}]
    set last [expr {($k + 1) * $count / 7 - 1}]
    lappend chains [list clk [lrange $clk_flops $first $last]]
  }
  lappend chains [list hclk [snake [dict get $domains hclk] $strip]]

  set k 0
  foreach chain $chains {
    lassign $chain domain flops
    while {[llength $flops] > 1 && [first_stage [lindex $flops end] $domain]} {
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$k\]"]
      $scan_in connect $previous
    }
    foreach flop $flops {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [output_net $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      foreach pin [$old getITerms] { if {![$pin isOutputSignal]} { incr loads } }
      if {!$loads} {
        set tie [driver_inst $old]
        odb::dbNet_destroy $old
        if {$tie ne "" && [llength [lmap pin [$tie getITerms] { if {[$pin getNet] ne "NULL"} { set pin } else continue }]] == 0} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $scan_out connect $previous
    puts [format "scan chain %d: %d %s flip-flops, ends at %s" $k [llength $flops] $domain [[lindex $flops end] getName]]
    incr k
  }
}
