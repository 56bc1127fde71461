# Global routing of ogd
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

read_stage 10_cts
set ::clock_tree_built 1
open_timing {slow fast}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Route, stopping on overflow
set report_dir $::env(REPORT_DIR)
global_route -congestion_report_file [file join $report_dir congestion.rpt] -congestion_iterations 100 -verbose

# Timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair only where the routes show a miss. The scan enable is released for hold, and the SRAM clock pins get
# their extra hold uncertainty, as at the tree, and so do the port registers.
set_repair_hold_uncertainty
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repair.rpt]
  set_case_analysis 0 [get_ports scan_en]
  check_placement -verbose
}
unset_repair_hold_uncertainty

# Reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner slow \
  > [file join $report_dir global_route_setup.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner fast \
  > [file join $report_dir global_route_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir global_route_electrical.txt]
report_design_area

write_stage 11_global_route
