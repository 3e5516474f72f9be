read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# the patched region: cells only, the patch's new cells in the first highlight colour
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match eco_cell_* [$inst getName]]} continue
  select -type Inst -name [$inst getName] -highlight 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
if {![llength $xs]} { error "no cell of the patch in $::env(PICTURE_DEF)" }

# the patch's extent with a margin of 20 um
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { ord::dbu_to_microns $value }]
puts "patched region [join $area { }] um"
gui::fit
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE)
