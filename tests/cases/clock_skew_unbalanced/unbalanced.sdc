# Core clock of the unbalanced case
create_clock -name clk -period 941.176 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
