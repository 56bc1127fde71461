# Ports, derates and exceptions of ogd in every mode, after the mode's clocks and case analysis

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical timing view, so its delays are derated twice as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# clk: bitstream
set outside [at_mean_arrival clk]
set bitstream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $bitstream_inputs
set_input_delay {*}$outside -min 0 $bitstream_inputs
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# clk: points
set point_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $point_outputs
set_output_delay {*}$outside -min 0 $point_outputs
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# clk: scan chains 0 to 14
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports $clk_scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports $clk_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_outputs]

# reg_clk: register port
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $reg_clk_period}] $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max [expr {0.50 * $reg_clk_period}] $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# reg_clk: scan chain 15, which holds the register port's flops
set_input_delay {*}$outside -max [expr {0.50 * $reg_clk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max [expr {0.50 * $reg_clk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Clock crossings
# The register bridge crosses a four-phase handshake with one synchronizer each way, and holds address, write
# data and read data stable while the request is up. Each crossing is bounded by one core cycle, well inside
# the two synchronizer cycles before the held data is used.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# The same crossings have no hold relation, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are asserted asynchronously and released through reset synchronizers, so they have no input delay.
# Their spread to the synchronizers and to the logic behind the test mode bypass is bounded by one core cycle.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n reg_rst_n}]
# Reset paths have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# The port gates below take the reset through the synchronizers' asynchronous clear, an arc that the timer skips
# unless told.
set sta_preset_clear_arcs_enabled 1
# s_axis_tready is ANDed after its flop with the asynchronously asserted core reset, so that no beat passes in the
# cycle a reset starts. The bound is one cycle from the reset pin, less the output budget of the port, so the gate
# reaches the port within the 55% of the cycle that the source leaves.
set_max_delay $clk_period -from [get_ports rst_n] -to [get_ports s_axis_tready]
# reg_ack is ANDed after its flop with the register port reset in the same way, within the half of the register
# clock cycle that the output budget leaves.
set_max_delay $reg_clk_period -from [get_ports reg_rst_n] -to [get_ports reg_ack]
