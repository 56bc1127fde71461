# Timing of a final database in one mode at one corner, with the project's or the standalone constraints
source [file join [file dirname [info script]] kit.tcl]

set corner $::env(VIEW_CORNER)
set constraints $::env(VIEW_CONSTRAINTS)
set stem [file join $::env(VIEW_WORK) $::env(VIEW_MODE)_$corner]
set spef [file join $::env(VIEW_SOURCE) final.spef]
read_db [file join $::env(VIEW_SOURCE) final.odb]
read_libraries [list $corner]

if {$constraints eq "project"} {
  # The sign-off helper picks each clock's reference register from the timing it sees, so the parasitics come
  # first, as in sign-off. They are read again because the ports loaded by the constraints are timed wrongly
  # until then.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $spef

  # Constraints as read, and the clock arrival at each reference register
  write_sdc -no_timestamp $stem.read.sdc
  set file [open $stem.read.sdc]
  set text [read $file]
  close $file
  set arrivals [open $stem.arrivals w]
  foreach {clause name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set pin [get_pins $name]
    puts $arrivals [format "%s\t%.4f\t%.4f" $name [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
  close $arrivals
  puts "reference registers: [array size seen]"
} else {
  read_sdc $::env(VIEW_SDC)
  read_spef $spef
}

# Worst slack, and the worst slack through every port
set slacks [open $stem.$constraints.slack w]
foreach min_max {max min} {
  puts $slacks [format "worst %s %.4f" $min_max [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
  set port [dict get $ports $name]
  puts $slacks [format "port %s %s %s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $slacks
report_worst_slack -max
report_worst_slack -min
