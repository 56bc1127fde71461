# Functional mode of ogd, in ps and fF

set clk_period 1300
set reg_clk_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use and every lane clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
