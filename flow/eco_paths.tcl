# Paths of a routed database that fall short of a setup margin at an ECO's period, grouped by their start and end
# registers, with the clock arrivals at both ends. The arrivals are given twice: with the constraints' derates, as
# the slack sees them, and with the derates taken off, as a clock push or pull would move them. Times are in ps, as
# the constraints give them. Reads ECO_PATHS_DB (database), ECO_PATHS_SPEF (its parasitics), ECO_PATHS_SDC
# (functional constraints at the period), ECO_PATHS_MARGIN (ps) and writes ECO_PATHS_REPORT.
source [file join [file dirname [info script]] kit.tcl]

set margin $::env(ECO_PATHS_MARGIN)
read_db $::env(ECO_PATHS_DB)
read_libraries {slow}
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_PATHS_SPEF)

# A register's name without its lane, its bit and the suffix that synthesis gives a flop; a port keeps its name.
proc register_base {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub {^lane\[[0-9]+\]\.u_lane\.} $name {lane.} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc register_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
if {![llength $paths]} {
  error "no path below a margin of $margin ps"
}

# The paths come worst first, so a group's first path is its worst, and the groups stay in the order of their
# worst paths.
set counts [dict create]
set worst_paths [dict create]
set cells [dict create]
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < 0} {
    incr failing
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[register_base $start] -> [register_base $end]"
  dict incr counts $key
  if {![dict exists $worst_paths $key]} {
    dict set worst_paths $key [list $slack [register_of $start] [register_of $end]]
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
}

# Clock arrivals at the launch register, late, and at the capture register, early, of a group's worst path
proc clock_arrival {register edge} {
  set pin [get_pins -quiet $register/CLK]
  if {$pin eq ""} {
    return .
  }
  return [format %.1f [get_property $pin arrival_${edge}_rise]]
}

proc arrivals {start end} {
  return [list [clock_arrival $start max] [clock_arrival $end min]]
}

set report [open $::env(ECO_PATHS_REPORT) w]
set header [format "period %s ps: %d endpoints below a %s ps margin, %d of them failing, through %d instances" \
  $::env(ECO_PERIOD_PS) [llength $paths] $margin $failing [dict size $cells]]
puts $report $header
puts $header

set rows {}
dict for {key worst_path} $worst_paths {
  lassign $worst_path worst start end
  lappend rows [list $key [dict get $counts $key] $worst $start $end]
}
puts $report [format "%-90s %6s %8s  %s" "start -> end registers" paths "worst" "worst path"]
foreach row $rows {
  lassign $row key count worst start end
  puts $report [format "%-90s %6d %8.1f  %s -> %s" $key $count $worst $start $end]
}

# Clock arrivals of the twenty worst groups' worst paths, with and without the derates
set worst_rows [lrange $rows 0 19]
set derated {}
foreach row $worst_rows {
  lappend derated [arrivals [lindex $row 3] [lindex $row 4]]
}
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
puts $report ""
puts $report [format "%-90s %8s %8s %8s %8s" "clock arrivals at the worst path of a group, ps" launch capture \
  "launch" "capture"]
puts $report [format "%-90s %8s %8s %8s %8s" "" derated derated "no derate" "no derate"]
foreach row $worst_rows pair $derated {
  lassign $pair launch capture
  lassign [arrivals [lindex $row 3] [lindex $row 4]] bare_launch bare_capture
  puts $report [format "%-90s %8s %8s %8s %8s" [lindex $row 0] $launch $capture $bare_launch $bare_capture]
}
close $report
