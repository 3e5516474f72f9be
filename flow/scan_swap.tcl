source flow/settings.tcl
load_stage 1_floorplan

# each flip-flop becomes its scan twin, with the scan enable on scan_en; the chains are stitched after placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# the twin has more pins, so swapMaster refuses it: the instance is made anew under its own name
proc replace_instance {inst master} {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $::block $master $name]
  dict for {pin net} $pins { [$twin findITerm $pin] connect $net }
  return $twin
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $name]} {
    set inst [replace_instance $inst [$db findMaster [dict get $scan_twin $name]]]
    incr swapped
  } elseif {![string match sg13g2_sdf* $name]} {
    if {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
}
puts "scan swap: $swapped flip-flops"

write_db $flow_dir/2_scan.odb
write_def $flow_dir/2_scan.def
