read_db $::env(INPUT_DB)

# ONE NET
# The net NET selected over the cells, with no other signal wire, in a
# window around its pins with MARGIN um on each side.
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible false

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} { error "net image: no net $::env(NET)" }
select -type Net -name $::env(NET)
set xs {}
set ys {}
foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 4.0}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1400.0}] [file normalize $::env(IMAGE)]
