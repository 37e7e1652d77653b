# Timing of the top's global route on the parasitics of its final guides, the clock's own among them
source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl

read_db $build/5_grt.odb
read_libraries {SS FF}
set ::clock_tree_built 1
set_wire_parasitics

# Parasitics ahead of the constraints, as in sign-off
# The port delays count from the register nearest the mean arrival when the constraints are read. Read before the
# parasitics, that was a register 190 ps after the mean on the routed clock (top-grt-6a). The parasitics are
# estimated again after the constraints, because a load set after them is not seen until they are.
estimate_parasitics -global_routing
read_constraints func
estimate_parasitics -global_routing

set report $build/reports/5_grt.rpt
tee -file $report { report_wire_length -summary }
set handle [open $report a]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%s: setup %.1f (tns %.1f), hold %.1f (tns %.1f)" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
foreach line [clock_figures] {
    puts $handle $line
}
puts $handle [format "%d pins over the slew limit, %d over the capacitance limit, at SS or FF" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
close $handle
tee -append -file $report { report_check_types -max_slew -max_capacitance -violators }
tee -append -file $report { report_checks -path_delay max -format full_clock_expanded -digits 1 }
tee -append -file $report { report_checks -path_delay min -format full_clock_expanded -digits 1 }
