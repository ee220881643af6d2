read_db $::env(INPUT_DB)

# CHANGED AREA
# The inverter, its input net and its output net, selected, with every cell
# and the signal wires on M1 to M4 in a 12 um window around it.
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inverter [$block findInst eco_gating_enable_inv]
if {$inverter eq "NULL"} { error "gating image: no inverter eco_gating_enable_inv" }
select -type Inst -name eco_gating_enable_inv
select -type Net -name eco_gating_enable
select -type Net -name [[[$inverter findITerm A] getNet] getName]
lassign [$inverter getLocation] x y
set x [expr {double($x) / $dbu}]
set y [expr {double($y) / $dbu}]
save_image -area [list [expr {$x - 6}] [expr {$y - 6}] [expr {$x + 6}] [expr {$y + 6}]] -resolution 0.01 $::env(IMAGE)
