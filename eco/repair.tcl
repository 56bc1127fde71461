# Timing repair of ogd at the ECO's period, on the frozen final database, judged at global route
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] .. flow port_skew.tcl]

set build_dir $::env(BUILD_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $::env(ECO_REPORT_DIR)
set skipped [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
set started [clock seconds]

read_db [file join $build_dir final.odb]
set block [ord::get_db_block]

# Frozen cells
write_start [file join $eco_dir start_cells.txt] $::env(FILL_CELLS)
set start [read_start [file join $eco_dir start_cells.txt]]
set start_nets [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set start_nets [$inst getName] $nets
}

remove_fillers

# Timing at the ECO's period on the parasitics that the flow extracted from the frozen database
read_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir final.spef]
}

# The timer works in seconds.
proc report_slack {stage} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}
report_slack "start at $::env(ECO_PERIOD_PS) ps, flow extraction"
puts "minutes: [expr {([clock seconds] - $started) / 60}] to read"

global_route -start_incremental

# Setup by threshold flavour and size first, since a swap keeps the routes. Buffering follows only where
# that leaves a path short of the margin.
set margin $::env(ECO_SETUP_MARGIN)
repair_timing -setup -setup_margin $margin -sequence "vt_swap sizeup"
report_slack "after swaps and sizing"
if {[sta::worst_slack_cmd max] * 1e12 < $margin} {
  repair_timing -setup -setup_margin $margin
  report_slack "after buffering"
}

# Hold as in the flow, with the shift paths released and the SRAM and port register clock pins given more hold
# uncertainty, because hold at their data pins loses up to 10 ps from global routing to extraction.
unset_case_analysis [get_ports scan_en]
set_repair_hold_uncertainty
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
unset_repair_hold_uncertainty
report_slack "after hold repair"
puts "minutes: [expr {([clock seconds] - $started) / 60}] to repair"

# Legal places for new and resized cells only, with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name] &&
      [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {2000 400}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A threshold swap keeps the pin shapes, so its wires stay. Every net on a cell that is new, moved, removed or
# resized to other pin shapes loses its wires and is routed again.
proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}

set changes [cell_changes $start $::env(FILL_CELLS)]
set rewired {}
foreach name [concat [dict get $changes added] [dict get $changes moved] [dict get $changes resized] \
    [dict get $changes swapped]] {
  set inst [$block findInst $name]
  if {$name ni [dict get $changes added] && $name ni [dict get $changes moved]} {
    set old [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
    if {[same_pins $old [$inst getMaster]]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend rewired [$net getName]
    }
  }
}
foreach name [dict get $changes removed] {
  lappend rewired {*}[dict get $start_nets $name]
}
set rewired [lsort -unique $rewired]
# Repair has already dropped the wires of the nets that it connected anew.
foreach name $rewired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $rewired]"

global_route -end_incremental -congestion_report_file [file join $report_dir congestion.rpt]
report_slack "at global route, flow extraction on the nets left alone"
puts "minutes: [expr {([clock seconds] - $started) / 60}] to route globally"

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
  > [file join $report_dir repair_setup.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner fast \
  > [file join $report_dir repair_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir repair_electrical.txt]

# Limits, before the hour of detailed routing
set errors [judge_changes $start $skipped $::env(ECO_TOUCH_MAX_PCT) $::env(ECO_SLVT_MAX_PCT)]
if {[llength $errors]} {
  puts "eco repair: FAIL: [join $errors {; }]"
  exit 1
}

write_db [file join $eco_dir 1_repaired.odb]
