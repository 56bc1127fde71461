# Detailed routing of ogd
source [file join [file dirname [info script]] kit.tcl]

read_stage 11_global_route
set_thread_count $::env(NUM_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report_dir $::env(REPORT_DIR)
detailed_route \
  -output_drc [file join $report_dir route_drc.rpt] -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

puts "routing violations: [detailed_route_num_drvs]"

write_stage 12_routed
