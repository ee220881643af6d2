source flow/lib/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The netlist already holds the SDFHx1 swap. The core is sized for 58% after
# placement at a fixed height, so the width follows the logic. Placement adds
# the taps and its repair buffers but removes more of the synthesis buffers,
# so the allowance is small. The tree and hold buffers come on top later.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_height [expr {$core_rows * 0.27}]
set core_width [expr {ceil($cell_area * (1.0 + $placement_growth) / $utilization / $core_height / 0.054) * 0.054}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# CLUSTER PINS
# North is the outer edge of the unmirrored instance. Copy lanes and credits
# follow the cluster pin order from the west end, at five M5 tracks.
set cluster_pins {}
foreach name [cluster_pin_order N] {
    set pin [string map {_cN_ _} $name]
    if {[$block findBTerm $pin] ne "NULL"} {
        lappend cluster_pins $pin
    }
}
place_pin_row $cluster_pins north $cluster_pins_start 0.24

# SPINE PINS
# South faces the spine. Each relation's outbound and inbound bundles sit
# together, with the row link in the inner corner, then diagonal and column.
set link_pins {}
foreach relation {1 3 2} {
    set index [expr {$relation - 1}]
    lappend link_pins link_out_valid\[$index\] link_in_credit\[$index\]
    foreach bit [lrange [port_bits link_out_tag] [expr {$index * 10}] [expr {$index * 10 + 9}]] { lappend link_pins $bit }
    foreach bit [lrange [port_bits link_out_value] [expr {$index * 64}] [expr {$index * 64 + 63}]] { lappend link_pins $bit }
    lappend link_pins link_in_valid\[$index\] link_out_credit\[$index\]
    foreach bit [lrange [port_bits link_in_tag] [expr {$index * 10}] [expr {$index * 10 + 9}]] { lappend link_pins $bit }
    foreach bit [lrange [port_bits link_in_value] [expr {$index * 64}] [expr {$index * 64 + 63}]] { lappend link_pins $bit }
}
place_pin_row $link_pins south [expr {$die_width - $core_margin - 0.5}] -0.096

# Landing writes, one group a bank, above the bank's SRAM in the top.
foreach bank {0 1} {
    set land_pins [list land_valid\[$bank\] land_credit\[$bank\]]
    foreach bit [lrange [port_bits land_tag] [expr {$bank * 10}] [expr {$bank * 10 + 9}]] { lappend land_pins $bit }
    foreach bit [lrange [port_bits land_value] [expr {$bank * 64}] [expr {$bank * 64 + 63}]] { lappend land_pins $bit }
    set centre [expr {[lindex $land_bank_centres $bank] * $die_width}]
    place_pin_row $land_pins south [expr {$centre - 0.096 * [llength $land_pins] / 2}] 0.096
}

# The clock pin is at the middle, straight across from the partition's gate.
place_pin_row core_clk south [expr {$die_width / 2}] 0.096
set control_pins [concat reset_n busy dest_error scan_en [port_bits cluster_id] [port_bits scan_in] [port_bits scan_out]]
place_pin_row $control_pins south [expr {$die_width / 2 + 0.96}] 0.192

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
# M1 rails and M2 followpins as the kit draws them, and M5 stripes that are
# the block's supply pins. Nothing goes above M5, so the top keeps M6 and M7
# over the partition for its straps and the RF write wires.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen
