# REGIONS
# A register's region is the first cell upstream of its clock pin that is
# not a buffer or an inverter (a regional gate in the top), or the clock
# port where the tree starts at a port.
proc clock_region {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
    }
    return unknown
}

# LATENCY
# The rising-edge arrival at a clock pin, midway between its early and late
# (derated) arrivals, for each corner: {corner picoseconds}.
proc clock_pin_latency {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
            if {$clock ne $clock_name} continue
            dict lappend found $scene [sta::time_sta_ui [$path arrival]]
        }
        $paths finish
    }
    return [dict map {scene times} $found {
        expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
    }]
}

# Insertion delay and skew of one clock at its registers, by region and
# corner.
proc clock_report {clock_name {report_file ""}} {
    set clock [sta::find_clock $clock_name]
    if {$clock eq "NULL"} { error "clock report: no clock $clock_name" }
    if {![$clock is_propagated]} { error "clock report: $clock_name is not propagated" }
    sta::worst_slack_cmd max

    # SINKS
    set regions {}
    set missing 0
    foreach pin [sta::all_registers -clock_pins] {
        set corners [clock_pin_latency $pin $clock_name]
        if {![dict size $corners]} {
            incr missing
            continue
        }
        set region [clock_region $pin]
        if {$region ni $regions} {
            lappend regions $region
            set worst_slew($region) 0.0
        }
        dict for {scene time} $corners {
            lappend times($region,$scene) $time
        }
        set worst_slew($region) [expr {max($worst_slew($region), [get_property $pin slew_max])}]
    }
    if {![llength $regions]} { error "clock report: $clock_name reaches no register" }

    # TABLE
    set lines [list [format "%-24s %-6s %6s %8s %8s %8s %8s %8s" region corner sinks "min ps" "mean ps" "max ps" "skew ps" "slew ps"]]
    foreach region [lsort $regions] {
        foreach scene [sta::scenes] {
            if {![info exists times($region,$scene)]} continue
            set values $times($region,$scene)
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "%-24s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $region $scene [llength $values] \
                $low $mean $high [expr {$high - $low}] $worst_slew($region)]
        }
    }
    if {$missing} {
        lappend lines "$missing clock pins have no arrival from $clock_name"
    }
    foreach line $lines {
        puts "clock report: $line"
    }
    if {$report_file ne ""} {
        set handle [open $report_file w]
        puts $handle "clock $clock_name, rising edge, latency midway between early and late arrival; slew is the worst of all corners"
        puts $handle [join $lines "\n"]
        close $handle
    }
}

# STANDALONE
# Run alone, the script reads the final database with the SPEF of each
# corner (DESIGN=opn_port openroad -exit scripts/clock_report.tcl). Sourced
# into a session that has read a library, it only defines the procs.
if {[llength [[ord::get_db] getLibs]] == 0} {
    set design $::env(DESIGN)
    set final_dir build/$design/final
    source flow/$design/setup.tcl
    source flow/lib/corners.tcl
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
    read_db $final_dir/$design.odb
    set ::clock_tree_built 1
    read_sdc constraints/$design.func.sdc
    source flow/lib/session.tcl
    foreach corner $corners {
        set spef $final_dir/${design}_[string tolower $corner].spef
        if {![file exists $spef]} { error "clock report: $spef is missing" }
        read_spef -corner $corner $spef
    }
    set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "core_clk"}]
    foreach clock_name $clocks {
        clock_report $clock_name $final_dir/$clock_name.clock.rpt
    }
}
