# Places pins in list order along one die edge, from start (um along the
# edge) in steps of pitch, which may be negative. Returns the next position.
proc place_pin_row {names edge start pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set low_x [expr {[$die xMin] / double($dbu)}]
    set low_y [expr {[$die yMin] / double($dbu)}]
    set high_x [expr {[$die xMax] / double($dbu)}]
    set high_y [expr {[$die yMax] / double($dbu)}]
    set position $start
    foreach name $names {
        switch $edge {
            north {place_pin -pin_name $name -layer M5 -location [list $position $high_y] -pin_size {0.024 0.192} -force_to_die_boundary}
            south {place_pin -pin_name $name -layer M5 -location [list $position $low_y] -pin_size {0.024 0.192} -force_to_die_boundary}
            east {place_pin -pin_name $name -layer M4 -location [list $high_x $position] -pin_size {0.192 0.024} -force_to_die_boundary}
            west {place_pin -pin_name $name -layer M4 -location [list $low_x $position] -pin_size {0.192 0.024} -force_to_die_boundary}
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}

# Bit names of a bus port, lowest bit first, or the name of a scalar port.
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bterm_name -> index]} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Reads the cluster pin order: one port name a line, "N" for the cluster.
proc cluster_pin_order {cluster} {
    set handle [open flow/cluster_pins.txt]
    set names {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names [string map [list N $cluster] $line]
    }
    close $handle
    return $names
}
