# Flat timing case that must fail: the functional clock redefined at 100 ps, which no register path can meet
create_clock -name clk -period 100 [get_ports clk]
