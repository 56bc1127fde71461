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
