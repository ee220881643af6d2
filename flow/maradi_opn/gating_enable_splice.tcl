# Copies the touched nets' wiring from the routing session's DEF into the
# edited database, path by path, as the DEF reader itself encodes a net's
# routing: each ROUTED or NEW statement is one path of points, vias and
# patches. Every other net keeps the start database's wires untouched.
#
# Reads INPUT_DB (the edit session's database), OUT_DIR/gating_enable_nets.txt,
# and OUT_DIR/gating_enable_routed.def. Writes OUTPUT_DB, its DEF
# (OUT_DIR/gating_enable_spliced.def, in which each touched net's wiring
# must read as in the routed DEF) and appends to OUT_DIR/gating_enable_eco.txt.

source flow/lib/checks.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
source flow/maradi_opn/gating_enable_lib.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set touched [touched_nets]

# The NETS statements of the touched nets, each as a list of tokens.
proc routed_statements {path names} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < $start} { fail "gating eco: $path has no NETS section" }
    set statements [dict create]
    foreach statement [split [string range $text $start $end] ";"] {
        set tokens [regexp -all -inline {\S+} $statement]
        set at [lsearch -exact $tokens "-"]
        if {$at < 0} continue
        set name [lindex $tokens [expr {$at + 1}]]
        # DEF escapes brackets in names; the database does not.
        set name [string map {\\[ [ \\] ]} $name]
        if {$name in $names} { dict set statements $name [lrange $tokens $at end] }
    }
    return $statements
}

proc find_via {name} {
    global tech block
    set via [$tech findVia $name]
    if {$via ne "NULL"} { return [list tech $via] }
    set via [$block findVia $name]
    if {$via ne "NULL"} { return [list block $via] }
    fail "gating eco: via $name is neither the technology's nor the block's"
}

# Encodes the tokens after "+ ROUTED" up to the next "+" keyword.
proc encode {net tokens} {
    global tech
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set at [lsearch -exact $tokens ROUTED]
    if {$at < 1 || [lindex $tokens [expr {$at - 1}]] ne "+"} { fail "gating eco: [$net getName] has no ROUTED wiring" }
    set index [expr {$at + 1}]
    set count [llength $tokens]
    set paths 0
    set layer NULL
    set x {}
    set y {}
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token eq "+"} break
        if {$index == $at + 1 || $token eq "NEW"} {
            if {$token eq "NEW"} { incr index }
            set layer [$tech findLayer [lindex $tokens $index]]
            if {$layer eq "NULL"} { fail "gating eco: unknown layer [lindex $tokens $index] in [$net getName]" }
            $encoder newPath $layer ROUTED
            incr paths
            incr index
            continue
        }
        if {$token eq "("} {
            set close [lsearch -exact -start $index $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
            if {[llength $values] ni {2 3}} { fail "gating eco: point ( $values ) in [$net getName]" }
            if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
            if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
            if {[llength $values] == 3} {
                $encoder addPoint $x $y [lindex $values 2] 0
            } else {
                $encoder addPoint $x $y
            }
            set index [expr {$close + 1}]
            continue
        }
        if {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
            if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
                fail "gating eco: patch in [$net getName] not read"
            }
            $encoder addRect $x1 $y1 $x2 $y2
            set index [expr {$index + 7}]
            continue
        }
        if {[regexp {^[A-Za-z_]} $token] && $token ni {VIRTUAL MASK STYLE TAPER TAPERRULE}} {
            lassign [find_via $token] kind via
            if {$kind eq "tech"} { $encoder addTechVia $via } else { $encoder addVia $via }
            incr index
            continue
        }
        fail "gating eco: token $token in [$net getName]'s wiring not read"
    }
    $encoder end
    return $paths
}

proc wiring {tokens} {
    return [lrange $tokens [lsearch -exact $tokens ROUTED] end]
}

set statements [routed_statements $out_dir/gating_enable_routed.def $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "gating eco: $name is not in the edited database" }
    if {[$net getWire] ne "NULL"} { fail "gating eco: $name has a wire before the splice" }
    if {![dict exists $statements $name]} { fail "gating eco: $name is not in the routed DEF" }
    set paths [encode $net [dict get $statements $name]]
    note "$name spliced: $paths paths"
}

check_supplies
write_db $::env(OUTPUT_DB)

# The spliced wiring, written out again, must match the routed DEF's.
write_def $out_dir/gating_enable_spliced.def
set spliced [routed_statements $out_dir/gating_enable_spliced.def $touched]
foreach name $touched {
    if {[wiring [dict get $spliced $name]] ne [wiring [dict get $statements $name]]} {
        file delete $::env(OUTPUT_DB)
        fail "gating eco: $name's wiring in the spliced database differs from the routed DEF"
    }
}
note "spliced wiring equal to the routed DEF's for [join $touched {, }]"
