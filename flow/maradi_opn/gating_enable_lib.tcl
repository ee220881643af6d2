# Procedures shared by the gating_enable ECO's routing, splice and spacing
# sessions. Each session sets out_dir before sourcing this file.

# Prints a line of the stage's summary and appends it to its file.
proc note {line} {
    global out_dir
    puts "gating eco: $line"
    set handle [open $out_dir/gating_enable_eco.txt a]
    puts $handle $line
    close $handle
}

# The nets whose wires the edit session destroyed, from its list.
proc touched_nets {} {
    global out_dir
    set handle [open $out_dir/gating_enable_nets.txt]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# The shapes of a wire, each {via VIA X Y} (a technology or block via at its
# origin) or {segment LAYER XL YL XH YH} (a segment or patch with its
# extensions).
proc wire_shapes {wire} {
    set shapes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list via $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}
