# PORT BUFFERS ON THE ROUTED TOP
# Sign-off's electrical check wants a buffer between every port and the
# logic behind it. The partition's clock stage puts one on each input that
# drives a gate; the top had none, and its first sign-off run counted 42
# ports that meet logic directly (backend-top-2). This ECO, on the routed
# database, puts a buffer beside each such port: inputs whose loads include
# a cell that is not a buffer (clock inputs too, ahead of the root muxes),
# and outputs driven by a combinational cell that is not a buffer. Other
# cells are locked while the new buffers are legalized, and only the nets
# whose pins changed are routed again.
#
# Reads INPUT_DB, writes OUTPUT_DB.

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/$design/eco.tcl
source flow/$design/tree.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/stage_report.tcl
set_thread_count $::env(THREADS)

# The partition's port buffer; each drives one port wire or one root mux.
set port_buffer BUFx2_ASAP7_75t_R

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_fail {message} {
    puts "PORT-ECO-FAIL $message"
    exit 1
}

# Ports that meet logic
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^BUF} [$master getName]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            if {[$iterm isInputSignal]} { set logic 1 }
        } elseif {[$iterm isOutputSignal] && ![$master isSequential]} {
            set logic 1
        }
    }
    if {$logic} { lappend ports $bterm }
}
puts "port eco: [llength $ports] ports meet logic with no buffer"
if {![llength $ports]} { port_fail "no port to buffer" }

# Cells placed now stay where they are.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

estimate_parasitics -placement
global_route -start_incremental
set touched {}
foreach bterm $ports {
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    set location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]]
    set name [$bterm getName]
    lappend touched $name
    # On an input the buffer follows the port; on an output it follows the
    # driver and drives the port.
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location \
        -buffer_name port_eco_buffer -net_name port_eco_net
    puts "port eco: buffered [$bterm getIoType] $name"
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net of a moved or new pin loses its wires and is routed again.
set rerouted 0
foreach inst [$block getInsts] {
    if {![string match port_eco_buffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "port eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/port_eco.drc.rpt -verbose 1
set violations 0
if {[file exists $::env(OUT_DIR)/port_eco.drc.rpt]} {
    set handle [open $::env(OUT_DIR)/port_eco.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "port eco violations $violations"

global_connect
check_supplies
check_constraints $unconstrained_allowed
write_db $::env(OUTPUT_DB)

estimate_parasitics -global_routing
report_stage port-eco
