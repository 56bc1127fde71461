# Kit views and procedures common to the OpenROAD stages

proc read_libraries {corners} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {name} {
  read_db [file join $::env(BUILD_DIR) $name.odb]
}

proc write_stage {name} {
  write_db [file join $::env(BUILD_DIR) $name.odb]
}

proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Liberty, constraints, wire model and layers for a timing session on a stage's database
proc open_timing {corners} {
  read_libraries $corners
  read_sdc constraints/func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use_cells
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Count, area and threshold flavours of the cells, leaving out macros and the masters listed
proc flavour_counts {{skipped {}}} {
  set counts [dict create cells 0 area 0.0 R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $skipped} {
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  if {![dict get $counts cells]} {
    error "no logic cells in the database"
  }
  return $counts
}

proc slvt_percent {counts} {
  return [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
}

proc report_flavours {{skipped {}}} {
  set counts [flavour_counts $skipped]
  set cells [dict get $counts cells]
  puts [format "cells: %d, cell area %.0f um2" $cells [dict get $counts area]]
  foreach flavour {R L SL} {
    set count [dict get $counts $flavour]
    puts [format "flavour %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
}

# Detailed routing, which fails when violations remain
proc route_in_detail {drc_report} {
  set_thread_count $::env(NUM_THREADS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set violations [detailed_route_num_drvs]
  puts "routing violations: $violations"
  if {$violations} {
    error "$violations routing violations remain, listed in $drc_report"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Corners of the L, counterclockwise from the origin, inset by margin
proc outline {margin} {
  set box $::env(DIE_SIZE)
  set corner [expr {$box - $::env(NOTCH_SIZE)}]
  set low $margin
  set high [expr {$box - $margin}]
  set inner [expr {$corner - $margin}]
  return [list $low $low $high $low $high $inner $inner $inner $inner $high $low $high]
}
