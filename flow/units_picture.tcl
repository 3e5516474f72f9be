read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# placement only: cells and macros, no wires, grid or rows
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# one highlight colour for each unit
set units {
  lanes      {u_lane_gen*}
  window     {u_window.*}
  sequencer  {u_sequencer.*}
  pyramid    {u_pyramid.* u_ingest.* u_tilebuf.*}
  normalizer {u_normalizer.*}
  sorter     {u_sorter.*}
  refit      {u_refit.*}
  host       {u_ahb.* u_regs.* u_result.*}
}
# registers keep their unit's name, so other cells take the unit of a neighbour, nearest first
set block [ord::get_db_block]
set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set found ""
  foreach {unit patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set found $unit; break }
    }
    if {$found ne ""} break
  }
  if {$found ne ""} { dict set unit_of $name $found } else { lappend open $inst }
}
for {set round 0} {$round < 8 && [llength $open]} {incr round} {
  set still {}
  set found_now {}
  foreach inst $open {
    set found ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $unit_of $name]} { set found [dict get $unit_of $name]; break }
      }
      if {$found ne ""} break
    }
    if {$found ne ""} { lappend found_now [$inst getName] $found } else { lappend still $inst }
  }
  foreach {name unit} $found_now { dict set unit_of $name $unit }
  set open $still
}
puts "[dict size $unit_of] cells with a unit, [llength $open] without"

set group 0
foreach {unit patterns} $units {
  dict set unit_group $unit $group
  puts "highlight group $group: $unit"
  incr group
}
dict for {name unit} $unit_of {
  select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight [dict get $unit_group $unit]
}
gui::fit
set box [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE)
