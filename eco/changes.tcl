# Cells of the ECO against those of the frozen database

# The listing holds one Tcl list per cell: name, master, x, y and orientation.
proc write_start {path skipped} {
  set listing [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $skipped} {
      continue
    }
    puts $listing [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
  close $listing
}

proc read_start {path} {
  set start [dict create]
  set listing [open $path]
  while {[gets $listing line] >= 0} {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
  close $listing
  return $start
}

# Kinds are exclusive: a resized cell that also moved counts as resized only, and a cell that changed only its
# threshold flavour counts as swapped.
proc cell_changes {start skipped} {
  set changes [dict create added {} removed {} resized {} swapped {} moved {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $skipped} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $start $name] old_master x y orient
    if {$master ne $old_master} {
      if {[flavourless $master] eq [flavourless $old_master]} {
        dict lappend changes swapped $name
      } else {
        dict lappend changes resized $name
      }
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $start {
    if {![dict exists $present $name] && [lindex $cell 0] ni $skipped} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc flavourless {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} base
  return $base
}

# Touched cells that drive a clock net, counted beside their kind
proc clock_buffers {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        incr count
        break
      }
    }
  }
  return $count
}

# Logic cells leave out macros, fill and taps, as the ECO room check at sign-off does.
proc start_logic_cells {start skipped} {
  set db [ord::get_db]
  set count 0
  dict for {name cell} $start {
    set master [$db findMaster [lindex $cell 0]]
    if {![$master isBlock] && [$master getName] ni $skipped} {
      incr count
    }
  }
  return $count
}

# Prints the changes and the SLVT share, and returns the list of limits they break.
proc judge_changes {start skipped touch_max slvt_max} {
  set changes [cell_changes $start $skipped]
  set touched 0
  set names {}
  foreach kind {added resized swapped moved removed} {
    incr touched [llength [dict get $changes $kind]]
    lappend names {*}[dict get $changes $kind]
  }
  set frozen [start_logic_cells $start $skipped]
  set touched_pct [expr {100.0 * $touched / $frozen}]

  set counts [flavour_counts $skipped]
  set slvt_pct [slvt_percent $counts]

  puts [format "cells touched: %d (%.2f%% of %d frozen logic cells, limit %s%%), added %d, resized %d, swapped %d, moved %d, removed %d, clock buffers %d" \
    $touched $touched_pct $frozen $touch_max [llength [dict get $changes added]] \
    [llength [dict get $changes resized]] [llength [dict get $changes swapped]] [llength [dict get $changes moved]] \
    [llength [dict get $changes removed]] [clock_buffers $names]]
  puts [format "SLVT: %d of %d logic cells (%.2f%%, limit %s%%)" [dict get $counts SL] [dict get $counts cells] \
    $slvt_pct $slvt_max]

  set errors {}
  if {$touched_pct > $touch_max} {
    lappend errors [format "%.2f%% of the frozen cells touched, over %s%%" $touched_pct $touch_max]
  }
  if {$slvt_pct > $slvt_max} {
    lappend errors [format "SLVT share %.2f%% is over %s%%" $slvt_pct $slvt_max]
  }
  return $errors
}
