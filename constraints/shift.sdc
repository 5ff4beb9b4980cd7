# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and reg_clk may arrive up to 20 ps apart at the block's ports, which adds to the uncertainty between them
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 50 -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks reg_clk] -to [get_clocks clk]

# shift, every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source constraints/interface_shift.sdc

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# Both resets enter their domain through a two-stage synchronizer, so only the wire from the port to its
# first stage needs a bound and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
