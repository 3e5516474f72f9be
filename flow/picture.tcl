read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(FLOW)/4_place.def"}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(FLOW)/4_place.png"}]
read_def $def
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(PICTURE_GRID)]}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(PICTURE_GRID)]}]
# spare modules in the highlight colour of group 4
if {[llength [[ord::get_db_block] getInsts]] && [info exists ::env(PICTURE_SPARES)]} {
  select -type Inst -name $::env(PICTURE_SPARES) -highlight 4
}
gui::fit
set box [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -area $area $image
