set report_file build/$design/place.timing.rpt
set handle [open $report_file w]
puts $handle "corner $corner, clocks ideal, parasitics from placement"
close $handle
report_tns >> $report_file
report_wns >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
report_design_area >> $report_file

# Vt mix and flop types
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
    incr total
}
set handle [open $report_file a]
dict for {vt count} $counts {
    puts $handle [format "vt %-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $handle
puts "timing report: $report_file"
