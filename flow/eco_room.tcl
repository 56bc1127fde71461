# Room for the 1.25 ns ECO on the final database of ogd: the threshold-flavour shares, and the slack at the
# slow corner with the clock at the ECO's period, with the instances that the failing paths run through.
# Fails when SLVT exceeds its share at sign-off, or when those instances exceed the ECO's touch limit.
source [file join [file dirname [info script]] kit.tcl]

set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set eco_period $::env(ECO_PERIOD_PS)
set slvt_max $::env(SLVT_MAX_PCT)
set touch_max $::env(ECO_TOUCH_MAX_PCT)

read_db [file join $build_dir final.odb]

# Flavour shares over the logic cells: macros, fillers and taps are left out.
set counts [flavour_counts [concat $::env(FILL_CELLS) $::env(TAP_CELL)]]
set logic [dict get $counts cells]
set slvt [dict get $counts SL]
set slvt_pct [slvt_percent $counts]

# The functional constraints with the clock at the ECO's period, so that the port budgets scale with it
set source [open constraints/func.sdc]
set text [read $source]
close $source
if {![regsub -line {^set clk_period [0-9.]+$} $text "set clk_period $eco_period" text]} {
  error "constraints/func.sdc sets no clk_period"
}
set eco_sdc [file join $build_dir eco_room.sdc]
set sink [open $eco_sdc w]
# The copy lies in the build folder, so the common part is sourced from the constraints folder.
puts $sink [string map {"[file join [file dirname [info script]] common.sdc]" constraints/common.sdc} $text]
close $sink

read_libraries {slow}
set ::clock_tree_built 1
read_sdc $eco_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file join $build_dir final.spef]
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef

# The timer works in seconds.
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set touched [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set touched [get_full_name [$pin instance]] 1
  }
}
set failing [llength $paths]
set touch [dict size $touched]
set touch_pct [expr {100.0 * $touch / $logic}]

set report [open [file join $report_dir eco_room.txt] w]
foreach channel [list stdout $report] {
  puts $channel [format "logic cells: %d, SLVT %d (%.2f%%, limit %s%%)" $logic $slvt $slvt_pct $slvt_max]
  puts $channel [format "slow corner at %s ps, flow parasitics: worst slack %.1f ps, %d failing endpoints" \
    $eco_period $worst $failing]
  puts $channel [format "instances on failing paths: %d, %.2f%% of the %d logic cells (touch limit %s%%)" $touch \
    $touch_pct $logic $touch_max]
}
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 > [file join $report_dir eco_room_paths.txt]

set errors {}
if {$slvt_pct > $slvt_max} {
  lappend errors [format "SLVT share %.2f%% is over %s%%" $slvt_pct $slvt_max]
}
if {$touch_pct > $touch_max} {
  lappend errors [format "failing paths at %s ps run through %.2f%% of the logic cells, over %s%%" $eco_period \
    $touch_pct $touch_max]
}
if {[llength $errors]} {
  puts "eco room: FAIL: [join $errors {; }]"
  exit 1
}
puts "eco room: pass"
