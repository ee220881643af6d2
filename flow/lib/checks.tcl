proc fail {message} {
    puts "FLOW-FAIL $message"
    exit 1
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops.
# Endpoints that match the patterns in allowed are let through.
proc check_constraints {{allowed {}}} {
    set problems {}
    foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects {}
        foreach object [lrange $problem 1 end] {
            set excused 0
            foreach pattern $allowed {
                if {[string match $pattern $object]} { set excused 1 }
            }
            if {!$excused} { lappend objects $object }
        }
        if {[llength $objects]} {
            lappend problems [concat [list [lindex $problem 0]] $objects]
        }
    }
    foreach problem $problems {
        puts [lindex $problem 0]
        foreach object [lrange $problem 1 20] {
            puts "  $object"
        }
    }
    if {[llength $problems]} {
        fail "check_setup found [llength $problems] kinds of problems"
    }
}

# Every supply pin of every instance is on a supply net of its kind.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$open < 20} {
                    puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not connected"
    }
}

# Each macro is fixed, inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set bad 0
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
            puts "macro $name is [$macro getPlacementStatus], not fixed"
            incr bad
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr bad
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr bad
        }
        foreach other $macros {
            if {$other eq $macro || [string compare [$other getName] $name] < 0} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
                [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                puts "macro $name overlaps [$other getName]"
                incr bad
            }
        }
    }
    if {$bad} {
        fail "$bad macro placement problems"
    }
}

proc check_grid {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "power grid of $net: $message"
        }
    }
}
