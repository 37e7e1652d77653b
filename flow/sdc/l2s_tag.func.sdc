# l2s_tag, functional mode (ps, fF)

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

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

# The issue mux at the top drives the set and source straight into the memories' read address.
set address_names {iss_source[0] iss_source[1] iss_addr[2] iss_addr[3] iss_addr[4] iss_addr[5] iss_addr[6] iss_addr[7] iss_addr[8]}
set_input_delay {*}$outside -max 500 [get_ports $address_names]
set_input_delay {*}$outside -min 0 [get_ports $address_names]

# Scan ports pass through the top unregistered, so they carry the top's test-pin budget and its wire
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 720 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 720 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Issue fields, write-back status, reset and scan enable, registered on entry
set registered_inputs {}
foreach port $inputs {
    if {[get_name $port] ni $address_names && ![string match scan_in* [get_name $port]]} {
        lappend registered_inputs $port
    }
}
set_input_delay {*}$outside -max 665 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# Claims and stall select the issue mux, which feeds the read address back in the same cycle.
set select_ports [get_ports {claim claim_urgent stall}]
set_output_delay {*}$outside -max 715 $select_ports
set_output_delay {*}$outside -min 0 $select_ports

# Decision register, release acknowledge and status
set registered_outputs {}
foreach port [all_outputs] {
    if {[get_name $port] ni {claim claim_urgent stall} && ![string match scan_out* [get_name $port]]} {
        lappend registered_outputs $port
    }
}
set_output_delay {*}$outside -max 665 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
