# brant_l2s, scan shift (ps, fF)

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high during shift.
set_case_analysis 1 [get_ports scan_en]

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

# Every port
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
