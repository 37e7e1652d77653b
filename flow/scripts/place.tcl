source flow/scripts/common.tcl

read_db $build/4_1_global.odb
read_libraries SS
read_constraints func
set_wire_parasitics
set_routing_layers -signal M2-$settings(route_top_layer) -clock M4-$settings(route_top_layer)

# SLVT is free from here, for repair only. Scan flops may be sized up, but not swapped for the falling-edge SDFL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# Port buffers
# buffer_ports skips an input under case analysis, so scan_en is released first.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Repair and legal placement, twice
# The scan enable is free during electrical repair, because repair leaves a constant net unbuffered and it drives
# every scan flop. Setup is then repaired in func. Repair puts buffers along a long net's straight path, which at the
# top crosses the partitions, and each must move off its partition, up to half a bank's height (59 um) or width
# (97 um), where the default stops at 27 um. Those moves undo some of the repair, so a second round repairs from the
# legal positions.
foreach round {1 2} {
    if {$round > 1} {
        unset_case_analysis [get_ports scan_en]
    }
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup {*}[expr {[info exists settings(mouth_width)] ? {-skip_buffer_removal} : {}}]
    detailed_placement -max_displacement {100 60}
}
global_connect
optimize_mirroring
check_placement -verbose

write_db $build/4_place.odb

# Placed timing at SS in func
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/4_place.rpt
tee -file $report { report_design_area }
tee -append -file $report { report_worst_slack -max -digits 1 }
tee -append -file $report { report_tns -digits 1 }
tee -append -file $report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
tee -append -file $report { report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 }
source flow/scripts/cell_mix.tcl
