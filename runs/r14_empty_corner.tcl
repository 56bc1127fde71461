# Empty area at the southwest of the corner square, and the density beside it

proc fail {message} {
  puts stderr "empty_corner: $message"
  exit 1
}

# Settings
if {![info exists ::env(EMPTY_DB)] || $::env(EMPTY_DB) eq ""} {
  fail "EMPTY_DB is not set, give it the placed database (for example build/ogd/8_placed.odb)"
}
set database $::env(EMPTY_DB)
set bin_size [expr {[info exists ::env(EMPTY_BIN_SIZE)] ? $::env(EMPTY_BIN_SIZE) : 2.7}]
set threshold [expr {[info exists ::env(EMPTY_THRESHOLD)] ? $::env(EMPTY_THRESHOLD) : 0.05}]
set place_log [file join [file dirname $database] logs 7_global_place.log]
if {[info exists ::env(EMPTY_PLACE_LOG)]} {
  set place_log $::env(EMPTY_PLACE_LOG)
}

# Database
if {![file isfile $database] || ![file readable $database]} {
  fail "cannot read the database $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read the database $database: $message"
}
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  fail "the database $database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set margin [expr {$core_x - [$die xMin]}]

# The inner corner of the L is the one outline vertex inside the die box.
set points [[$block getDieAreaPolygon] getPoints]
set inner {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set inner [list $x $y]
  }
}
if {$inner eq ""} {
  fail "the die outline has no inner corner, so there is no corner square"
}
lassign $inner inner_x inner_y
set notch_area [expr {double([$core xMax] - ($inner_x - $margin)) * ([$core yMax] - ($inner_y - $margin))}]
set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $dbu / $dbu}]
set quarter_x [expr {[$die xMin] + ($inner_x - [$die xMin]) / 2}]
set quarter_y [expr {[$die yMin] + ($inner_y - [$die yMin]) / 2}]
puts [format "corner square: (%.2f, %.2f) to (%.2f, %.2f) um, southwest part below (%.2f, %.2f) um" \
  [microns [$die xMin]] [microns [$die yMin]] [microns $inner_x] [microns $inner_y] \
  [microns $quarter_x] [microns $quarter_y]]

# Bin grid
set bin [expr {round($bin_size * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set bin_area [expr {$bin_size * $bin_size}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set row_area($column,$row) 0.0
    set cell_area($column,$row) 0.0
  }
}

# Adds the area of a box to the bins it covers, in um2
proc spread {name x_min y_min x_max y_max} {
  upvar 1 $name area
  global core_x core_y bin columns rows dbu
  set first_column [expr {max(0, ($x_min - $core_x) / $bin)}]
  set last_column [expr {min($columns - 1, ($x_max - 1 - $core_x) / $bin)}]
  set first_row [expr {max(0, ($y_min - $core_y) / $bin)}]
  set last_row [expr {min($rows - 1, ($y_max - 1 - $core_y) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set left [expr {$core_x + $column * $bin}]
    set width [expr {min($x_max, $left + $bin) - max($x_min, $left)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bottom [expr {$core_y + $row * $bin}]
      set height [expr {min($y_max, $bottom + $bin) - max($y_min, $bottom)}]
      if {$width > 0 && $height > 0} {
        set area($column,$row) [expr {$area($column,$row) + double($width) * $height / $dbu / $dbu}]
      }
    }
  }
}

proc bin_of {x y} {
  global core_x core_y bin
  return [list [expr {($x - $core_x) / $bin}] [expr {($y - $core_y) / $bin}]]
}

# Placement rows, cut at the notch and around the macros and their halos
set total_row_area 0.0
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  spread row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set total_row_area [expr {$total_row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Standard cells, apart from taps, fill and macros
set macro_area 0.0
set tap_area 0.0
set standard_area 0.0
set standard {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || ![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  spread cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set standard_area [expr {$standard_area + $area}]
  lappend standard $inst
}
if {![llength $standard]} {
  fail "the database $database holds no placed standard cells"
}
puts [format "bins: %.2f um, %d x %d over the core, empty below %.0f%% of a bin in cell area" \
  $bin_size $columns $rows [expr {100 * $threshold}]]

# Empty bins: mostly rows, almost no cells
foreach key [array names row_area] {
  set empty($key) [expr {$row_area($key) >= 0.5 * $bin_area && $cell_area($key) < $threshold * $bin_area}]
}

# Connected regions of empty bins
set best {}
set best_count 0
foreach key [array names empty] {
  if {!$empty($key) || [info exists region_of($key)]} {
    continue
  }
  set members [list $key]
  set region_of($key) $key
  set touches 0
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [split [lindex $members $index] ,] column row
    set centre_x [expr {$core_x + ($column + 0.5) * $bin}]
    set centre_y [expr {$core_y + ($row + 0.5) * $bin}]
    if {$centre_x < $quarter_x && $centre_y < $quarter_y} {
      set touches 1
    }
    foreach {step_x step_y} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$column + $step_x}],[expr {$row + $step_y}]"
      if {[info exists empty($next)] && $empty($next) && ![info exists region_of($next)]} {
        set region_of($next) $key
        lappend members $next
      }
    }
  }
  if {$touches && [llength $members] > $best_count} {
    set best $members
    set best_count [llength $members]
  }
}
if {!$best_count} {
  fail "no empty region touches the southwest part of the corner square"
}

# Empty region
set region_area 0.0
set region_rows 0.0
set region_cells 0.0
set box_left $columns
set box_right -1
set box_bottom $rows
set box_top -1
foreach key $best {
  set in_region($key) 1
  lassign [split $key ,] column row
  set region_area [expr {$region_area + $bin_area}]
  set region_rows [expr {$region_rows + $row_area($key)}]
  set region_cells [expr {$region_cells + $cell_area($key)}]
  set box_left [expr {min($box_left, $column)}]
  set box_right [expr {max($box_right, $column)}]
  set box_bottom [expr {min($box_bottom, $row)}]
  set box_top [expr {max($box_top, $row)}]
}
puts [format "empty region: %d bins, %.0f um2 (%.0f um2 of rows, %.1f um2 of cells)" \
  $best_count $region_area $region_rows $region_cells]
puts [format "empty region box: (%.2f, %.2f) to (%.2f, %.2f) um, %.1f x %.1f um" \
  [microns [expr {$core_x + $box_left * $bin}]] [microns [expr {$core_y + $box_bottom * $bin}]] \
  [microns [expr {$core_x + ($box_right + 1) * $bin}]] [microns [expr {$core_y + ($box_top + 1) * $bin}]] \
  [expr {($box_right - $box_left + 1) * $bin_size}] [expr {($box_top - $box_bottom + 1) * $bin_size}]]

# Units by instance name, at the depth of a lane's submodule
proc unit_of_name {name} {
  if {[regexp {^lane\\\[([0-9]+)\\\]\.u_lane\.(u_[a-z_]+)\.} $name -> lane submodule]} {
    return "lane\[$lane\].u_lane.$submodule"
  }
  if {[regexp {^lane\\\[([0-9]+)\\\]\.u_lane\.} $name -> lane]} {
    return "lane\[$lane\].u_lane"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Units by connection
# Most logic cells lost their hierarchy in synthesis, so an unnamed cell takes the unit that most of its
# neighbours on small nets carry, pass by pass. Clock, reset and scan nets are left out by their fanout.
foreach inst $standard {
  set id [$inst getId]
  set name_unit($id) [unit_of_name [$inst getName]]
  if {$name_unit($id) ne ""} {
    set unit($id) $name_unit($id)
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {[info exists name_unit($id)]} {
      lappend cells $id
    }
  }
  if {[llength $cells] < 2 || [llength $cells] > 20} {
    continue
  }
  foreach id $cells {
    lappend links($id) {*}$cells
  }
}
for {set pass 0} {$pass < 50} {incr pass} {
  set found {}
  foreach id [array names name_unit] {
    if {[info exists unit($id)] || ![info exists links($id)]} {
      continue
    }
    set votes [dict create]
    foreach other $links($id) {
      if {$other != $id && [info exists unit($other)]} {
        dict incr votes $unit($other)
      }
    }
    if {[dict size $votes]} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 [dict get $votes]]]
      lappend found $id [lindex $ranked 0]
    }
  }
  if {![llength $found]} {
    break
  }
  array set unit $found
}
set named 0
foreach id [array names name_unit] {
  if {$name_unit($id) ne ""} {
    incr named
  }
}
puts "units: [array size name_unit] cells, $named named by hierarchy, [array size unit] with a unit after $pass passes"

# Ring of bins around the empty region
foreach key $best {
  lassign [split $key ,] column row
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      set next "[expr {$column + $step_x}],[expr {$row + $step_y}]"
      if {[info exists row_area($next)] && $row_area($next) > 0 && ![info exists in_region($next)]} {
        set ring($next) 1
      }
    }
  }
}
set by_name [dict create]
set by_connection [dict create]
set ring_cells 0
foreach inst $standard {
  set box [$inst getBBox]
  set key [join [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ,]
  if {![info exists ring($key)]} {
    continue
  }
  incr ring_cells
  set id [$inst getId]
  dict incr by_name [expr {$name_unit($id) eq "" ? "(no hierarchy in name)" : $name_unit($id)}]
  dict incr by_connection [expr {[info exists unit($id)] ? $unit($id) : "(no unit found)"}]
}
puts "ring: [array size ring] bins, $ring_cells cells"
foreach {title counts} [list "ring by name" $by_name "ring by connection" $by_connection] {
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts]] {
    puts [format "%s: %-32s %5d" $title $name $count]
  }
}

# Cell area, rows and peak bin of a box
proc box_density {x_min y_min x_max y_max} {
  global standard row_area cell_area bin_area dbu
  set cells 0.0
  foreach inst $standard {
    set box [$inst getBBox]
    set width [expr {min($x_max, [$box xMax]) - max($x_min, [$box xMin])}]
    set height [expr {min($y_max, [$box yMax]) - max($y_min, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set cells [expr {$cells + double($width) * $height / $dbu / $dbu}]
    }
  }
  array set rows_in_box {}
  foreach key [array names row_area] {
    set rows_in_box($key) 0.0
  }
  spread rows_in_box $x_min $y_min $x_max $y_max
  set free 0.0
  set peak 0.0
  foreach key [array names row_area] {
    if {$rows_in_box($key) <= 0} {
      continue
    }
    set free [expr {$free + $row_area($key) * $rows_in_box($key) / $bin_area}]
    if {$row_area($key) >= 0.5 * $bin_area && $rows_in_box($key) >= 0.5 * $bin_area} {
      set peak [expr {max($peak, $cell_area($key) / $row_area($key))}]
    }
  }
  return [list $cells $free $peak]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

# Bin decoder of each lane
# ogd_bin_decoder is instantiated as u_decoder in every lane. Only its flops keep the name, so the cells found by
# connection are reported too. The middle box holds 90% of the cell centres in each direction, to leave out strays.
set lanes {}
foreach inst $standard {
  set id [$inst getId]
  if {[info exists unit($id)] && [regexp {^(lane\[[0-9]+\])\.u_lane\.u_decoder$} $unit($id) -> lane]} {
    lappend decoder_cells($lane,connection) $inst
    if {$name_unit($id) ne ""} {
      lappend decoder_cells($lane,name) $inst
      lappend lanes $lane
    }
  }
}
set lanes [lsort -unique $lanes]
if {![llength $lanes]} {
  puts "bin decoder: no instance named lane\[N\].u_lane.u_decoder"
}
foreach lane $lanes {
  foreach source {name connection} {
    set xs {}
    set ys {}
    set area 0.0
    set x_min [$core xMax]
    set y_min [$core yMax]
    set x_max [$core xMin]
    set y_max [$core yMin]
    foreach inst $decoder_cells($lane,$source) {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    puts [format "%s.u_decoder by %s: %d cells, %.1f um2" $lane $source [llength $xs] $area]
    set middle [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
    foreach {title box} [list box [list $x_min $y_min $x_max $y_max] "middle box" $middle] {
      lassign [box_density {*}$box] cells free peak
      lassign $box left bottom right top
      puts [format "  %-10s (%6.2f, %6.2f) to (%6.2f, %6.2f) um: cells %7.1f um2 in %7.1f um2 of rows, density %.3f, peak bin %.3f" \
        $title [microns $left] [microns $bottom] [microns $right] [microns $top] $cells $free \
        [expr {$free > 0 ? $cells / $free : 0}] $peak]
    }
  }
}

# Density target and utilization
set target ""
if {[info exists ::env(PLACE_DENSITY)]} {
  set target $::env(PLACE_DENSITY)
} elseif {[file readable flow/config.mk]} {
  set config [open flow/config.mk]
  regexp -line {^PLACE_DENSITY\s*=\s*([0-9.]+)} [read $config] -> target
  close $config
}
puts "density target: [expr {$target eq "" ? "not found (set PLACE_DENSITY)" : $target}]"
if {[file readable $place_log]} {
  set log [open $place_log]
  set text [read $log]
  close $log
  set raised [regexp -all -inline -line {new target density:\s*([0-9.]+)} $text]
  if {[llength $raised]} {
    puts "density target after timing-driven repair: [lindex $raised end]"
  }
  if {[regexp -line {Minimum Feasible Density\s+([0-9.]+)} $text -> feasible]} {
    puts "minimum feasible density (global placement): $feasible"
  }
}
puts [format "core: %.0f um2 of L core, %.0f um2 of rows, %.0f um2 of macros, %.0f um2 of taps, %.0f um2 of cells" \
  $core_area $total_row_area $macro_area $tap_area $standard_area]
puts [format "placed utilization: %.1f%% (cells, taps and macros over the L core)" \
  [expr {100 * ($standard_area + $tap_area + $macro_area) / $core_area}]]
puts [format "cell density over the rows: %.3f (cells over rows outside macros and halos)" \
  [expr {$standard_area / $total_row_area}]]
