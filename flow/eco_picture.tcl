read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# the patched region: cells, refit_start in highlight group 1, the patch's other nets in group 0 and its
# spare cell in group 4
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set file [open $::env(PICTURE_REPORT)]
set report [read $file]
close $file
if {![regexp {^mux (\S+)} $report -> mux]} { error "$::env(PICTURE_REPORT) names no spare cell" }
set xs {}
set ys {}
foreach {line name} [regexp -all -inline -line {^net (\S+)$} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "the layout has no net $name" }
  select -type Net -name $name -highlight [expr {$name eq "u_sequencer.refit_start" ? 1 : 0}]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
select -type Inst -name $mux -highlight 4

# the nets' pins with a margin of 20 um
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { ord::dbu_to_microns $value }]
puts "patched region [join $area { }] um"
gui::fit
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE)
