set started [clock milliseconds]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [setting CORNER ""]
set mode [setting MODE ""]
set run "$corner $mode"

proc fail {message} {
    puts "FLAT-FAIL $::run: $message"
    exit 1
}

# Failures after linking leave the timing worth reading, so they are
# collected and end the run once the reports are written.
set failures {}
proc flag {message} {
    lappend ::failures $message
    puts "FLAT-FAIL $::run: $message"
}

# Runs one step with its messages captured, so that each warning is judged
# here and not left in the log.
proc captured {script {echo 1}} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$echo} { puts -nonewline $text }
    if {$code} { fail $result }
    return $text
}

proc warnings {text {allowed {}}} {
    set found {}
    foreach line [split $text \n] {
        if {![string match "Warning*" $line]} continue
        set excused 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} { set excused 1 }
        }
        if {!$excused} { lappend found $line }
    }
    return $found
}

# SETTINGS
if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not '$corner'" }
if {$mode ni {func shift}} { fail "MODE must be func or shift, not '$mode'" }
set threads [setting THREADS ""]
if {![string is integer -strict $threads] || $threads < 1} { fail "THREADS must be a thread count, not '$threads'" }
sta::set_thread_count $threads

set suffix [string tolower $corner]
set top_dir [setting FLAT_TOP_DIR build/maradi_opn/final]
set port_dir [setting FLAT_PORT_DIR build/opn_port/final]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/maradi_opn.v]
set top_spef [setting FLAT_TOP_SPEF $top_dir/maradi_opn_$suffix.spef]
set port_netlist [setting FLAT_PORT_NETLIST $port_dir/opn_port.v]
set port_spef [setting FLAT_PORT_SPEF $port_dir/opn_port_$suffix.spef]
set sdc_file constraints/maradi_opn.$mode.sdc
set out_dir [setting FLAT_OUT_DIR build/maradi_opn/flat]
set report_name $out_dir/${corner}_$mode

# Bad cases: spef leaves out the last copy's SPEF, black_box links the
# partition without its netlist.
set bad [setting BAD ""]
if {$bad ni {"" spef black_box}} { fail "BAD must be spef or black_box, not '$bad'" }

# Development only: the top without its SPEF. Such a run never passes.
set without_top_spef [setting FLAT_DEV_NO_TOP_SPEF 0]
if {$without_top_spef ni {0 1}} { fail "FLAT_DEV_NO_TOP_SPEF must be 0 or 1" }

source flow/maradi_opn/setup.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set partition opn_port
set partition_copies {u_port0 u_port1 u_port2 u_port3}

# The kit's tap cell has a LEF view and no Liberty. It has no signal pin,
# so its black boxes carry no timing and are counted, not failed.
set physical_only {TAPCELL_ASAP7_75t_R}

# INPUTS
# The same Liberty files as the top's back end reads for the corner: the
# sequential cells from the copies in build/liberty, whose ICG arcs have no
# 'when' condition (flow/lib/icg_liberty.sh gives the reason).
set liberty_files {}
foreach vt $cell_vts {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
        lappend liberty_files $lib_dir/asap7sc7p5t_$group
    }
    lappend liberty_files build/liberty/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The register file has one typical view, read at every corner. The SDC
# doubles its derate for that reason.
foreach macro $kit_macros {
    lappend liberty_files $lib_dir/$macro.lib
}

set inputs [list {*}$liberty_files $top_netlist $port_netlist $port_spef $sdc_file]
if {!$without_top_spef} { lappend inputs $top_spef }
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty input $path" }
}
file mkdir $out_dir
foreach label {top_netlist top_spef port_netlist port_spef sdc_file} {
    puts [format "flat %s: %-12s %s" $run $label [set $label]]
}

# LIBERTY
# The kit's own suppression (timing groups from output ports in the simple
# gates) is written for OpenROAD, which names the command differently.
suppress_msg 1212
set text [captured {
    foreach path $liberty_files { read_liberty $path }
}]
foreach line [warnings $text] { fail "Liberty: $line" }

# LINK
set physical_pattern "module ([join $physical_only |]) not found\\. Creating black box"
set text [captured {
    if {$bad ne "black_box"} { read_verilog $port_netlist }
    read_verilog $top_netlist
    link_design maradi_opn
}]
foreach line [warnings $text [list $physical_pattern]] { fail "link: $line" }

# Every copy must be the partition's netlist, linked in place.
set top [sta::top_instance]
set children [$top child_iterator]
set copies_found {}
while {[$children has_next]} {
    set child [$children next]
    if {[[$child cell] name] eq $partition} { lappend copies_found [get_full_name $child] }
}
$children finish
if {[lsort $copies_found] ne [lsort $partition_copies]} {
    fail "the top holds the partition copies {$copies_found}, not {$partition_copies}"
}
foreach copy $partition_copies {
    set instance [sta::find_instance $copy]
    if {[$instance is_leaf]} { fail "$copy is a black box, not the partition's netlist" }
}

# Every leaf cell must have a Liberty view, apart from pinless tap cells.
set leaf_count 0
set physical_count 0
set black_boxes {}
array set macro_count {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    incr leaf_count
    set master [[$instance cell] name]
    if {$master in $kit_macros} { incr macro_count($master) }
    if {[$instance liberty_cell] ne "NULL"} continue
    set connected 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} { set connected 1 }
    }
    $pins finish
    if {$master in $physical_only && !$connected} {
        incr physical_count
    } else {
        lappend black_boxes "[get_full_name $instance] ($master)"
    }
}
$leaves finish
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] black boxes, first [lrange $black_boxes 0 4]"
}
set macro_summary {}
foreach macro $kit_macros {
    lappend macro_summary "[expr {[info exists macro_count($macro)] ? $macro_count($macro) : 0}] $macro"
}
puts "flat $run: linked $leaf_count leaf cells, [llength $partition_copies] $partition copies,\
    [join $macro_summary {, }], $physical_count tap cells without timing"

# PARASITICS
# Each copy takes the partition's SPEF under its own instance, and the
# nets that cross a partition's edge are joined at its pins.
if {$without_top_spef} {
    flag "development run without the top's SPEF, not a result"
} else {
    set text [captured { read_spef $top_spef }]
    foreach line [warnings $text] { flag "top SPEF: $line" }
}
foreach copy $partition_copies {
    if {$bad eq "spef" && $copy eq [lindex $partition_copies end]} {
        puts "flat $run: bad case, the SPEF of $copy is left out"
        continue
    }
    set text [captured { read_spef -path $copy $port_spef }]
    foreach line [warnings $text] { flag "SPEF of $copy: $line" }
}

# ANNOTATION
set text [captured { report_parasitic_annotation -report_unannotated } 0]
set section ""
set listed(unannotated) {}
set listed(partial) {}
foreach line [split $text \n] {
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count(unannotated)]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count(partial)]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend listed($section) $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
        continue
    } else {
        fail "unparsed line in the annotation report: '$line'"
    }
}
foreach section {unannotated partial} {
    if {![info exists count($section)]} { fail "the annotation report has no count of $section drivers" }
    if {$count($section) != [llength $listed($section)]} {
        fail "the annotation report counts $count($section) $section drivers and lists [llength $listed($section)]"
    }
}

# A driver that reaches no load needs no parasitics: the clock tree's dummy
# loads (clkload*) and outputs left open. Every other driver must be
# annotated in full.
proc reaches_load {pin} {
    set reached 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && [$other is_load]} { set reached 1 }
    }
    $connected finish
    return $reached
}

proc level {name} {
    set first [lindex [split $name /] 0]
    if {$first in $::partition_copies && [string first / $name] > 0} { return $first }
    return top
}
set excused {}
array set missing {}
foreach name $listed(unannotated) {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "the annotation report names $name, which is not in the netlist" }
    if {![reaches_load $pin]} {
        lappend excused $name
    } else {
        lappend missing([level $name]) $name
    }
}
array set partial {}
foreach name $listed(partial) {
    lappend partial([level $name]) $name
}

set report [open $report_name.annotation.rpt w]
puts $report $text
puts $report "Drivers without a load, excused ([llength $excused]):"
foreach name $excused { puts $report " $name" }
close $report

set coverage {}
foreach level [list top {*}$partition_copies] {
    set unannotated [expr {[info exists missing($level)] ? [llength $missing($level)] : 0}]
    set partly [expr {[info exists partial($level)] ? [llength $partial($level)] : 0}]
    lappend coverage "$level $unannotated/$partly"
    if {$unannotated} {
        flag "$unannotated unannotated drivers in $level, first [lrange $missing($level) 0 2]"
    }
    if {$partly} {
        flag "$partly partially annotated drivers in $level, first [lrange $partial($level) 0 2]"
    }
}
puts "flat $run: annotation, unannotated/partial drivers by level: [join $coverage {, }];\
    [llength $excused] drivers without a load excused"

# CONSTRAINTS
# The clocks are propagated, and the port budgets are taken against the
# mean arrival of the top's own registers, as at sign-off, where each
# partition and SRAM is a macro and no sink of the top's tree. Here the
# partitions' registers are in the netlist, and with the sequential copies
# they are clocked in shift mode too: counted in the mean, they moved the
# reference into a partition. While the SDC is read, the register list that
# the port budgets draw on leaves out the partitions' registers and the
# SRAMs.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set kept [lmap object [::sta::all_registers_flat {*}$args] {
        if {[level [get_full_name $object]] ne "top"} continue
        if {[catch {$object instance} instance]} { set instance $object }
        if {[[$instance cell] name] in $::kit_macros} continue
        set object
    }]
    set ::flat_register_count [llength $kept]
    return $kept
}
set text [captured { read_sdc $sdc_file }]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {![info exists ::flat_register_count]} { fail "the SDC drew on no register list, so the port budgets' reference is unknown" }
puts "flat $run: port budgets drawn on $::flat_register_count registers of the top"
foreach line [warnings $text] { flag "SDC: $line" }
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts "flat $run: port budgets of $clock referenced to $pin"
    }
}

# TIMING
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_violators [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_violators [sta::endpoint_violation_count min]

set paths_report $report_name.paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $paths_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths_report

# An empty timing graph reports an infinite slack.
foreach check {setup hold} {
    if {abs([set ${check}_wns]) > 1e9} { flag "no $check path is timed" }
}
puts [format "flat %s: setup wns %.1f tns %.1f violators %d hold wns %.1f tns %.1f violators %d" \
    $run $setup_wns $setup_tns $setup_violators $hold_wns $hold_tns $hold_violators]
if {$setup_wns < 0} { flag [format "setup slack %.1f ps at %d endpoints" $setup_wns $setup_violators] }
if {$hold_wns < 0} { flag [format "hold slack %.1f ps at %d endpoints" $hold_wns $hold_violators] }

# CLOCK ARRIVALS OF THE PARTITIONS
# In the functional mode, core_clk's rising-edge arrival at every register
# clock pin inside each partition copy, read through the copy's own netlist
# and SPEF: earliest (early, derated), mean of each pin's midpoint between
# early and late, and latest (late). The clock report gives the same rows
# from the pin's arrival and the view's clock tree path; this is its cross
# check.
if {$mode eq "func"} {
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set level [level [get_full_name $pin]]
        if {$level eq "top"} continue
        set early {}
        set late {}
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
                if {$clock ne "core_clk"} continue
                lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [$path arrival]]
            }
            $paths finish
        }
        if {![llength $early] || ![llength $late]} { flag "[get_full_name $pin] has no arrival from core_clk" ; continue }
        dict lappend sinks $level [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    set clock_report [open $report_name.clock.rpt w]
    puts $clock_report "core_clk at the partitions' register clock pins, flat, $corner, ps: copy sinks earliest mean latest spread"
    foreach copy $partition_copies {
        if {![dict exists $sinks $copy]} { flag "no register of $copy is clocked by core_clk"; continue }
        set pairs [dict get $sinks $copy]
        set low [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
        set high [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]] / [llength $pairs]}]
        set line [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" $copy [llength $pairs] $low $mean $high [expr {$high - $low}]]
        puts $clock_report $line
        puts "flat $run: clock $line"
    }
    close $clock_report
}

# RESULT
set peak "unknown"
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+(\d+) kB} $line -> peak
}
close $status
puts [format "flat %s: %.0f s, peak memory %s kB, %d threads" $run \
    [expr {([clock milliseconds] - $started) / 1000.0}] $peak $threads]
if {[llength $failures]} {
    puts "flat $run: FAIL, [llength $failures] checks failed"
    exit 1
}
puts "flat $run: PASS"
