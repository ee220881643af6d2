# Repair after the tree, at SS and FF together. scan_en is held at 0 in the
# functional SDC, and its hold to every scan flop is timed only in shift. It
# is freed for the hold round with the shift SDC's minimum delay of 0, so
# that hold repair covers the enable too.
proc repair_after_tree {} {
    global slew_margin cap_margin setup_margin hold_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set_case_analysis 0 [get_ports scan_en]
}
