# Gate enables on the final database, with the extracted parasitics of SS
# and FF. For each regional gate: its enable register (the flop that drives
# ENA, through buffers or inverters), the clock's early and late arrival at
# the gate's CLK pin (its tap on the trunk) and at the register's clock pin,
# and the setup and hold slack at ENA, at each corner. Writes
# gate_enable.rpt into the final folder and fails on a gate whose register
# or path is not found, on a corner without SPEF, or on any negative slack.
#   DESIGN=maradi_opn openroad -exit scripts/gate_enable_final.tcl
# FINAL_DIR names the final folder, build/DESIGN/final unless set, and
# GATE_ENABLE_SPEF_DIR another folder of SPEF (the bad case).

set design $::env(DESIGN)
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/$design/final"}]
set spef_dir [expr {[info exists ::env(GATE_ENABLE_SPEF_DIR)] ? $::env(GATE_ENABLE_SPEF_DIR) : $final_dir}]
source flow/$design/setup.tcl
source flow/$design/tree.tcl
source flow/lib/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

proc gate_fail {message} {
    puts "GATE-ENABLE-FAIL $message"
    exit 1
}

read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
    set spef $spef_dir/${design}_[string tolower $corner].spef
    if {![file isfile $spef]} { gate_fail "$spef is missing" }
    read_spef -corner $corner $spef
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# The flop whose output reaches ENA through buffers and inverters only.
proc enable_register {gate} {
    set net [[$gate findITerm ENA] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc clock_pin {inst} {
    if {[$inst findITerm CLK] eq "NULL"} { gate_fail "[$inst getName] has no CLK pin" }
    return [$inst getName]/CLK
}

# Early or late rising arrival of core_clk at a pin in one scene, in ps.
proc arrival {pin_name scene side} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { gate_fail "no pin $pin_name" }
    foreach {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        lassign $key clock corner edge
        if {$clock eq "core_clk" && $corner eq $scene && $edge eq "rise"} { return [sta::time_sta_ui $seconds] }
    }
    gate_fail "no $side arrival of core_clk at $pin_name in $scene"
}

proc slack_at {pin_name scene side} {
    set ends [find_timing_paths -to [sta::find_pin $pin_name] -scenes $scene -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { gate_fail "no $side path to $pin_name in $scene" }
    return [get_property [lindex $ends 0] slack]
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {[llength $gates] != 8} { gate_fail "[llength $gates] regional gates, not 8" }

set lines [list "core_clk, propagated, extracted parasitics; arrivals early/late in ps, slack at ENA in ps" \
    [format "%-22s %-40s %-6s %15s %15s %8s %8s" gate "enable register" corner "gate CLK" "register CLK" setup hold]]
set negative 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set register [enable_register $gate]
    if {$register eq "NULL"} { gate_fail "[$gate getName]: no register drives ENA through buffers" }
    set register_clock [clock_pin $register]
    foreach scene [sta::scenes] {
        set gate_early [arrival [$gate getName]/CLK $scene min]
        set gate_late [arrival [$gate getName]/CLK $scene max]
        set register_early [arrival $register_clock $scene min]
        set register_late [arrival $register_clock $scene max]
        set setup [slack_at [$gate getName]/ENA $scene max]
        set hold [slack_at [$gate getName]/ENA $scene min]
        if {$setup < 0 || $hold < 0} { incr negative }
        lappend lines [format "%-22s %-40s %-6s %7.1f/%-7.1f %7.1f/%-7.1f %8.1f %8.1f" [$gate getName] [$register getName] $scene \
            $gate_early $gate_late $register_early $register_late $setup $hold]
    }
}
set handle [open $final_dir/gate_enable.rpt w]
puts $handle [join $lines \n]
close $handle
foreach line $lines { puts "gate enable final: $line" }
if {$negative} { gate_fail "$negative gate and corner pairs miss setup or hold at ENA" }
puts "gate enable final: 8 gates closed at [join [sta::scenes] { and }]"
