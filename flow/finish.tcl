# Final database and hand-off views of ogd
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] final.tcl]

read_stage 12_routed
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# Fill every row, then tie the new cells to the supplies
fill_rows

write_final_views $build_dir

# Extracted parasitics, read for each corner
read_libraries {slow fast}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_spef [file join $build_dir final.spef] {slow fast}

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner slow \
  > [file join $report_dir final_setup.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner fast \
  > [file join $report_dir final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir final_electrical.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_port_skew
report_design_area

# Cells without fill and taps, and the share of each threshold flavour
report_flavours [physical_only_masters]

# Supply drop
# The platform gives M8 and M9 no resistance, which stops the drop analysis. The values are those of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file [file join $report_dir final_grid_$net.txt]
}
