# Scan shift mode of ogd, in ps and fF

set clk_period 10000
set reg_clk_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and holds every lane clock gate open.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
