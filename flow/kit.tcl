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

# Cell count, cell area and the share of each threshold flavour, leaving out macros and the masters listed
proc report_flavours {{skipped {}}} {
  set cells 0
  set cell_area 0
  set flavours [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $skipped} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  puts [format "cells: %d, cell area %.0f um2" $cells $cell_area]
  dict for {flavour count} $flavours {
    puts [format "flavour %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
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
