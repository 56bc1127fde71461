# Timing repair of ogd at 1.20 ns on the frozen final database, judged at global route. The start cells are
# listed from the frozen 1.30 ns database, so every count is against it.
#
# Round 1 repairs as the 1.25 ns ECO does (threshold swaps and sizing first, buffering only where a path stays
# short, then hold), with a setup margin of its own and the area that it adds checked against the utilization
# limit of the L core.
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] round.tcl]
source [file join [file dirname [info script]] .. flow port_skew.tcl]

set build_dir $::env(BUILD_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $::env(ECO_REPORT_DIR)
set skipped [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
set started [clock seconds]

read_db [file join $build_dir final.odb]
set block [ord::get_db_block]

# Frozen cells, the nets on each, and the utilization of the frozen layout with its fill left out
write_start [file join $eco_dir start_cells.txt] $::env(FILL_CELLS)
set start [read_start [file join $eco_dir start_cells.txt]]
set start_nets [start_cell_nets]
set start_area [used_area]
report_utilization "frozen layout" $start_area $start_area

remove_fillers

# Timing at 1.20 ns on the parasitics that the flow extracted from the frozen database
read_frozen_timing $build_dir
report_slack "start at $::env(ECO_PERIOD_PS) ps, flow extraction"
puts "minutes: [expr {([clock seconds] - $started) / 60}] to read"

global_route -start_incremental

set margin $::env(ECO_SETUP_MARGIN)
repair_timing -setup -setup_margin $margin -sequence "vt_swap sizeup"
report_slack "after swaps and sizing"
report_utilization "after swaps and sizing" $start_area [used_area]
if {[sta::worst_slack_cmd max] * 1e12 < $margin} {
  repair_timing -setup -setup_margin $margin
  report_slack "after buffering"
  report_utilization "after buffering" $start_area [used_area]
}

# Hold
repair_hold
report_slack "after hold repair"
report_utilization "after hold repair" $start_area [used_area]
puts "minutes: [expr {([clock seconds] - $started) / 60}] to repair"

place_changed_cells $start
set rewired [reroute_changed_nets $start $start_nets]
puts "nets routed again: [llength $rewired]"

# Detailed routing stopped in r20 (DRT-1231) on a pin of a net that this ECO had not touched: an optimization pass
# ripped the net up, and the router had planned no access point for that pin. The nets listed in
# eco/reroute_833.txt lose their wires here too, so that the router plans their pins before it routes them from
# their guides.
set listing [open [file join [file dirname [info script]] reroute_833.txt]]
foreach line [split [read $listing] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
    puts "eco repair: FAIL: $name is not a routed net with guides"
    exit 1
  }
  odb::dbWire_destroy [$net getWire]
  puts "wires removed from $name"
}
close $listing

global_route -end_incremental -congestion_report_file [file join $report_dir congestion.rpt]
report_slack "at global route, flow extraction on the nets left alone"
puts "minutes: [expr {([clock seconds] - $started) / 60}] to route globally"
write_round_reports $report_dir repair

# Limits, before the hour of detailed routing
set errors [judge_changes $start $skipped $::env(ECO_TOUCH_MAX_PCT) $::env(ECO_SLVT_MAX_PCT)]
lappend errors {*}[judge_utilization $start_area [used_area]]
if {[llength $errors]} {
  puts "eco repair: FAIL: [join $errors {; }]"
  exit 1
}

write_db [file join $eco_dir 1_repaired.odb]
