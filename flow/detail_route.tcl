# Detailed routing of ogd
source [file join [file dirname [info script]] kit.tcl]

read_stage 11_global_route
route_in_detail [file join $::env(REPORT_DIR) route_drc.rpt]

write_stage 12_routed
