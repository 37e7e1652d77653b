# l2s_bank, functional mode (ps, fF)

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Port drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
# Timing views are written without a driver on the clock, because the model would add its delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports pass through the top unregistered, so they carry the top's test-pin budget and its wire
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 720 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 720 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Command from S1, credits from S2, reset and scan enable, registered on entry
set registered_inputs {}
foreach port $inputs {
    if {![string match scan_in* [get_name $port]]} {
        lappend registered_inputs $port
    }
}
set_input_delay {*}$outside -max 665 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# Output register to S2 and the memory port
set registered_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend registered_outputs $port
    }
}
set_output_delay {*}$outside -max 665 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
