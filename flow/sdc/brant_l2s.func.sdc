# brant_l2s, functional mode (ps, fF)

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they carry 10% each way. They are seen only in flat timing, since the
# partitions' own views already include it.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
if {[llength $memories]} {
    set_timing_derate -cell_delay -early 0.90 $memories
    set_timing_derate -cell_delay -late 1.10 $memories
}

# Port drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request link, west
set_input_delay {*}$outside -max 425 [get_ports {req_valid req_opcode[*] req_id[*] req_addr[*] req_byte_en[*] req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_opcode[*] req_id[*] req_addr[*] req_byte_en[*] req_data[*]}]
set_output_delay {*}$outside -max 425 [get_ports {req_credit req_link_up}]
set_output_delay {*}$outside -min 0 [get_ports {req_credit req_link_up}]

# Response link, east
set_input_delay {*}$outside -max 470 [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]
set_output_delay {*}$outside -max 470 [get_ports {rsp_valid rsp_status[*] rsp_id[*] rsp_data[*] rsp_link_up}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_status[*] rsp_id[*] rsp_data[*] rsp_link_up}]

# Memory link, north
set_input_delay {*}$outside -max 380 [get_ports {mem_req_credit mem_rsp_valid mem_rsp_id[*] mem_rsp_poison mem_rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mem_req_credit mem_rsp_valid mem_rsp_id[*] mem_rsp_poison mem_rsp_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports {mem_req_valid mem_req_write mem_req_id[*] mem_req_addr[*] mem_req_poison mem_req_data[*] mem_rsp_credit mem_link_up}]
set_output_delay {*}$outside -min 0 [get_ports {mem_req_valid mem_req_write mem_req_id[*] mem_req_addr[*] mem_req_poison mem_req_data[*] mem_rsp_credit mem_link_up}]

# Reset and scan, south
set_input_delay {*}$outside -max 470 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
