# Steps of a timing ECO round on a routed database, which the repair scripts of both ECOs source

# The timer works in seconds.
proc report_slack {stage} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Timing at the ECO's period on the parasitics that the flow extracted from the frozen database
proc read_frozen_timing {build_dir} {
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
}

# Hold as in the flow, with the shift paths released and the SRAM and port register clock pins given more hold
# uncertainty, because hold at their data pins loses up to 10 ps from global routing to extraction.
proc repair_hold {} {
  unset_case_analysis [get_ports scan_en]
  set_repair_hold_uncertainty
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  unset_repair_hold_uncertainty
}

# Nets on each cell, by cell name, for the nets of cells that a round removes
proc start_cell_nets {} {
  set start_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set start_nets [$inst getName] $nets
  }
  return $start_nets
}

# Area of every cell but fill, macros and taps included, in um2: the measure of the floorplan check
proc used_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# The L core: the core box less the notch at the northeast
proc core_area {} {
  set side [expr {$::env(DIE_SIZE) - 2 * $::env(CORE_MARGIN)}]
  return [expr {$side * $side - $::env(NOTCH_SIZE) * $::env(NOTCH_SIZE)}]
}

proc report_utilization {stage start_area area} {
  set core [core_area]
  set room [expr {$::env(UTILIZATION_MAX) / 100.0 * $core - $start_area}]
  puts [format "%s: utilization %.2f%% of the L core, cell area added %.1f um2 of %.1f um2 of room" $stage \
    [expr {100.0 * $area / $core}] [expr {$area - $start_area}] $room]
}

proc judge_utilization {start_area area} {
  set utilization [expr {100.0 * $area / [core_area]}]
  if {$utilization > $::env(UTILIZATION_MAX)} {
    return [list [format "utilization %.2f%% is over %s%%" $utilization $::env(UTILIZATION_MAX)]]
  }
  return {}
}

# Legal places for new and resized cells only, with every other cell held where it is
proc place_changed_cells {start} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Whether two masters have the same width and pin shapes, so that a swap between them keeps the wires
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

# Every net on a cell that is new, moved, removed or resized to other pin shapes loses its wires, so that global
# routing routes it again. Returns the names of those nets.
proc reroute_changed_nets {start start_nets} {
  set block [ord::get_db_block]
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
  return $rewired
}

proc write_round_reports {report_dir stage} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner slow \
    > [file join $report_dir ${stage}_setup.txt]
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner fast \
    > [file join $report_dir ${stage}_hold.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir ${stage}_electrical.txt]
}
