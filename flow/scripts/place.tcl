source flow/scripts/common.tcl

read_db $build/4_1_global.odb
read_libraries SS
read_constraints func
set_wire_parasitics
set_routing_layers -signal M2-$settings(route_top_layer) -clock M4-$settings(route_top_layer)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# Electrical repair
# The scan enable is released from its case analysis here, because repair leaves a constant net unbuffered and it
# drives every scan flop. The functional value is set again for the report.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legal placement
detailed_placement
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
