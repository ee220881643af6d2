# Setup and hold slack at the enable pin of every regional gate, by corner.
# Alone it reads the clock stage's database at SS and FF:
#   DESIGN=maradi_opn openroad -exit scripts/gate_enable_report.tcl
# Sourced after a library has been read, it only defines gate_enable_report.

proc enable_pin_slack {pin scene side} {
    set ends [find_timing_paths -to $pin -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}

proc gate_enable_report {{report_file ""} {expected 8}} {
    set clock [sta::find_clock core_clk]
    if {$clock eq "NULL" || ![$clock is_propagated]} { error "gate enable report: core_clk is not propagated" }

    # GATES
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lappend pins "[$inst getName]/ENA"
    }
    if {[llength $pins] != $expected} {
        error "gate enable report: [llength $pins] regional gates, not $expected"
    }

    # SLACK
    set lines [list [format "%-32s %-6s %10s %10s" pin corner "setup ps" "hold ps"]]
    set missing 0
    set worst {}
    foreach name [lsort $pins] {
        set pin [sta::find_pin $name]
        foreach scene [sta::scenes] {
            set setup [enable_pin_slack $pin $scene max]
            set hold [enable_pin_slack $pin $scene min]
            if {$setup eq "" || $hold eq ""} {
                lappend lines [format "%-32s %-6s %10s %10s" $name $scene \
                    [expr {$setup eq "" ? "none" : $setup}] [expr {$hold eq "" ? "none" : $hold}]]
                incr missing
                continue
            }
            lappend lines [format "%-32s %-6s %10.1f %10.1f" $name $scene $setup $hold]
            foreach side {setup hold} {
                set value [set $side]
                if {![dict exists $worst $scene,$side] || $value < [dict get $worst $scene,$side]} {
                    dict set worst $scene,$side $value
                }
            }
        }
    }
    foreach scene [sta::scenes] {
        if {[dict exists $worst $scene,setup]} {
            lappend lines [format "worst at %s: setup %.1f ps, hold %.1f ps" $scene [dict get $worst $scene,setup] [dict get $worst $scene,hold]]
        }
    }
    foreach line $lines {
        puts "gate enable report: $line"
    }
    if {$report_file ne ""} {
        set handle [open $report_file w]
        puts $handle "core_clk, propagated clocks, slack at each gate's ENA pin"
        puts $handle [join $lines "\n"]
        close $handle
    }
    if {$missing} {
        error "gate enable report: $missing pin and corner pairs have no timed path"
    }
}

# STANDALONE
if {[llength [[ord::get_db] getLibs]] == 0} {
    set design $::env(DESIGN)
    set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "build/$design/cts.odb"}]
    source flow/$design/setup.tcl
    source flow/lib/corners.tcl
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
    read_db $input_db
    set ::clock_tree_built 1
    read_sdc constraints/$design.func.sdc
    source flow/lib/session.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    gate_enable_report [file rootname $input_db].gate_enable.rpt
}
