# TRUNK
# A trunk buffer drives at most trunk_step of M5. The trunk's delay follows
# its length (about 0.8 ps/um at SS with 60 um or 100 um steps), so the
# longer step only saves buffers. A partition gate drives its clock pin
# directly.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 100.0                ;# um
set gate_offset 1.5                 ;# um, gate to the spine edge or the H end
set register_offset 2.0             ;# um, enable register to its gate

# BALANCE
# Every region is brought up to one arrival at SS by a chain of delay
# buffers at its own root. The partitions count with the insertion delay
# that their views give.
set target_insertion 480.0          ;# ps at SS
set insertion_cap 600.0             ;# ps
set delay_buffer BUFx2_ASAP7_75t_L   ;# LVT like the tree, so that it tracks the tree from SS to FF
set balance_tolerance 10.0          ;# ps

# LEAF TREES
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root_buffer BUFx12_ASAP7_75t_L
set tree_cluster_size 20
set tree_cluster_diameter 20        ;# um

# HOLD
set hold_margin 10
# Shift mode is repaired in a stage of its own on placement parasitics. On
# backend-top-3 that stage left +10.1 ps and the extracted routed database
# read -25.9 ps at 14 endpoints. A shift margin of 40 ps to cover that loss
# found 9,500 endpoints below it and stopped at the buffer limit (RSZ-0060,
# backend-top-4), while the routed loss was at 14 endpoints and not on every
# scan path. The shift stage keeps the level's margin, and the ECO on the
# routed database mends the few endpoints.
set shift_hold_margin 10

# GLOBAL ROUTE
set route_adjustment 0.25

# FILL
# Plain fillers of every Vt, as in the partition: the placer fills a gap
# beside an LVT cell with LVT.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# SEQUENTIAL LIBERTY
# Every back-end session of the top reads the kit's sequential Liberty from
# the run-time copies that make writes into build/liberty, without the
# 'when' condition on the ICG cells' arcs from CLK to GCLK (the reason is in
# flow/lib/icg_liberty.sh). The functional mode times the same arcs either
# way; shift mode needs the copies to clock the registers behind the
# regional gates.
if {[info commands ::read_liberty_kit] eq ""} {
    rename ::read_liberty ::read_liberty_kit
    proc ::read_liberty {args} {
        set path [lindex $args end]
        if {[regexp {^asap7sc7p5t_SEQ_.*\.lib$} [file tail $path]]} {
            set copy build/liberty/[file tail $path]
            if {![file isfile $copy]} { error "sequential Liberty: $copy is missing (make writes it)" }
            set args [lreplace $args end end $copy]
        }
        return [uplevel 1 [list ::read_liberty_kit {*}$args]]
    }
}
