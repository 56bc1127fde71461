# Limits of the ECO on its final database: cells touched, SLVT share, and slack at the ECO's period on the
# ECO's own extraction
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] changes.tcl]

set eco_dir $::env(ECO_DIR)
set report_dir $::env(ECO_REPORT_DIR)
set skipped [concat $::env(FILL_CELLS) $::env(TAP_CELL)]

read_db [file join $eco_dir final.odb]
set start [read_start [file join $eco_dir start_cells.txt]]
set errors [judge_changes $start $skipped $::env(ECO_TOUCH_MAX_PCT) $::env(ECO_SLVT_MAX_PCT)]

read_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file join $eco_dir final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The timer works in seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
puts [format "setup at %s ps, slow and fast corners: worst %.1f ps, tns %.1f ps" $::env(ECO_PERIOD_PS) $setup \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "hold, slow and fast corners: worst %.1f ps, tns %.1f ps" $hold \
  [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
foreach corner {slow fast} {
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    lappend slacks [get_property $path slack]
  }
  puts [format "setup and hold at the %s corner: %.1f ps, %.1f ps" $corner {*}$slacks]
}
puts "failing endpoints: $setup_failing setup, $hold_failing hold"

set electrical_report [file join $report_dir eco_electrical.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_report
set report [open $electrical_report]
set electrical [regexp -all -line {\(VIOLATED\)$} [read $report]]
close $report
puts "electrical violations: $electrical"

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > [file join $report_dir eco_setup.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner fast \
  > [file join $report_dir eco_hold.txt]

if {$setup < 0} {
  lappend errors [format "setup misses by %.1f ps" [expr {-$setup}]]
}
if {$hold < 0} {
  lappend errors [format "hold misses by %.1f ps" [expr {-$hold}]]
}
if {[llength $errors]} {
  puts "eco: FAIL: [join $errors {; }]"
  exit 1
}
puts "eco: pass"
