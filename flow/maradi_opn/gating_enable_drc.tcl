# The router's rules on the spliced database, around the ECO's new wires.
#
# In the routing session the held nets are special nets. On this design a
# special shape laid over another net's ordinary wire drew no marker from
# the router's checker, where the same shape as an ordinary wire drew a
# short (make gating-drc-bad plants the latter), so the routing session's
# clean count does not hold for the spliced database, in which every
# signal wire is ordinary again. This session runs
# the router's checker on the spliced database, in a box that reaches 2 um
# beyond every shape of the touched nets, on two grids (below), and counts
# each marker that both grids report and whose sources name a touched net.
# Each such marker is appended to OUT_DIR/gating_enable_keepout.txt as a
# layer and a box, which the next routing try keeps the touched nets out of
# (flow/maradi_opn/gating_enable_route.tcl). Markers between other nets
# only are counted and not judged here; sign-off's routing check judges
# the whole die.
#
# Reads INPUT_DB and OUT_DIR/gating_enable_nets.txt. Writes
# OUT_DIR/gating_enable_drc.rpt and gating_enable_drc_second.rpt (the
# checker's reports on the two grids), appends to
# OUT_DIR/gating_enable_keepout.txt and OUT_DIR/gating_enable_eco.txt, and
# fails while a marker names a touched net. TRY (1 unless given) numbers the
# routing try in the summary.

source flow/lib/checks.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
source flow/maradi_opn/gating_enable_lib.tcl
set try [expr {[info exists ::env(TRY)] ? $::env(TRY) : 1}]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [touched_nets]

# The box: every shape of the touched nets' wires, 2 um wider on each side.
set box {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "gating eco: $name has no wire to check" }
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            set rectangle [list $x $y $x $y]
        } else {
            set rectangle [lrange $shape 2 5]
        }
        if {$box eq ""} {
            set box $rectangle
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $rectangle 0])}] [expr {min([lindex $box 1], [lindex $rectangle 1])}] \
                [expr {max([lindex $box 2], [lindex $rectangle 2])}] [expr {max([lindex $box 3], [lindex $rectangle 3])}]]
        }
    }
}
set margin [expr {2 * $dbu}]
set die [$block getDieArea]
set box [list [expr {max([$die xMin], [lindex $box 0] - $margin)}] [expr {max([$die yMin], [lindex $box 1] - $margin)}] \
    [expr {min([$die xMax], [lindex $box 2] + $margin)}] [expr {min([$die yMax], [lindex $box 3] + $margin)}]]

# The checker works in tiles of seven global-routing cells and reports
# false markers where a tile's edge cuts a shape. It runs twice here, on
# the database's grid and on a grid of cells 0.8 times as wide, whose tile
# edges fall elsewhere, and a marker counts only where both runs report it
# with the same rule, layer, box and sources.
proc check_markers {report} {
    global block box
    file delete -force $report
    drt::check_drc -box $box -output_file $report -marker_name gating_eco
    if {![file exists $report]} { fail "gating eco: the checker wrote no report $report" }
    # The report: "violation type: TYPE", then "srcs: ..." and
    # "bbox = (X1, Y1) - (X2, Y2) on Layer LAYER" for each marker. Any other
    # line fails the session.
    set handle [open $report]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set markers {}
    set marker {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            if {[llength $marker] && [llength $marker] != 3} { fail "gating eco: marker before '$line' not read in $report" }
            if {[llength $marker]} { lappend markers $marker }
            set marker [list $type]
        } elseif {[regexp {^srcs:(.*)$} $line -> sources] && [llength $marker] == 1} {
            lappend marker [lsort [lmap source $sources { regsub {^[a-z]+:} $source {} }]]
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer] \
                && [llength $marker] == 2} {
            lappend marker [list $layer $x1 $y1 $x2 $y2]
        } else {
            fail "gating eco: line not read in $report: $line"
        }
    }
    if {[llength $marker] && [llength $marker] != 3} { fail "gating eco: last marker of $report not read" }
    if {[llength $marker]} { lappend markers $marker }
    return $markers
}

set first [check_markers $out_dir/gating_enable_drc.rpt]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "gating eco: the database has no global-routing grid" }
set step_x [lindex [$grid getGridX] 1]
set step_y [lindex [$grid getGridY] 1]
if {$step_x eq "" || $step_y eq ""} { fail "gating eco: the global-routing grid has fewer than two lines" }
set step_x [expr {int(0.8 * ($step_x - [lindex [$grid getGridX] 0]))}]
set step_y [expr {int(0.8 * ($step_y - [lindex [$grid getGridY] 0]))}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step_x}] $step_x
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step_y}] $step_y
set second [check_markers $out_dir/gating_enable_drc_second.rpt]
set markers {}
set single 0
foreach marker $first {
    if {$marker in $second} { lappend markers $marker } else { incr single }
}
foreach marker $second {
    if {$marker ni $first} { incr single }
}

set own 0
set others 0
set keepout [open $out_dir/gating_enable_keepout.txt a]
foreach marker $markers {
    lassign $marker type sources place
    set names [lmap source $sources { expr {$source in $touched ? $source : [continue]} }]
    if {![llength $names]} {
        incr others
        continue
    }
    incr own
    puts $keepout $place
    note [format "try %d: %s on %s at (%s, %s) um between %s" $try $type [lindex $place 0] [lindex $place 1] [lindex $place 2] [join $sources { and }]]
}
close $keepout
note [format "try %d: router's rules in (%.3f, %.3f) - (%.3f, %.3f) um: %d markers on the touched nets, %d between other nets only, %d reported on one grid only" \
    $try {*}[lmap value $box { expr {double($value) / $dbu} }] $own $others $single]
if {$own} { fail "gating eco: $own markers of the router's rules on the touched nets" }
