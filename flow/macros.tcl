# Macro placement of ogd: each lane's three SRAMs in a row at the far end of its arm, then taps
source [file join [file dirname [info script]] kit.tcl]

read_stage 2_floorplan
set block [ord::get_db_block]

# Placement grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Macros stand on multiples of 2.16 um, where the rows meet the M4 tracks of their pins.
set macro_step [expr {$row_height * 8}]

proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $step}]
}

# SRAMs by lane, found by their hierarchical names
set lanes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "SRAM [$inst getName] belongs to no lane"
  }
  dict lappend lanes $lane $inst
}
dict for {lane insts} $lanes {
  if {[llength $insts] != 3} {
    error "lane $lane has [llength $insts] SRAMs, not 3"
  }
}

set master [[lindex [dict get $lanes 0] 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set channel $::env(MACRO_CHANNEL)

# A lane's row from its west end: channel, R0, MY, channel, R0. Pins are on the west edge in R0 and on the east
# edge in MY, so the middle channel serves two pin edges and the first one the pins of the first macro.
proc row_places {west} {
  global site_width macro_width channel
  set first [snap [expr {$west + $channel}] $site_width up]
  set second [snap [expr {$first + $macro_width}] $site_width up]
  set third [snap [expr {$second + $macro_width + $channel}] $site_width up]
  return [list [list $first R0] [list $second MY] [list $third R0]]
}

proc row_east_end {places} {
  global macro_width
  return [expr {[lindex $places end 0] + $macro_width}]
}

# A row that ends at east, moved west a site at a time until it fits
proc row_places_to {east} {
  global site_width macro_width channel
  set west [snap [expr {$east - 3 * $macro_width - 2 * $channel}] $site_width down]
  set places [row_places $west]
  while {[row_east_end $places] > $east + 1e-6} {
    set west [expr {$west - $site_width}]
    set places [row_places $west]
  }
  return $places
}

# Core edges of the L, read from the rows: the short rows end at the notch.
set core [$block getCoreArea]
set core_low [microns [$core xMin]]
set core_high [microns [$core xMax]]
set core_top [microns [$core yMax]]
set notch_x $core_high
set notch_y 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set notch_x [expr {min($notch_x, [microns [$bounds xMax]])}]
}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[microns [$bounds xMax]] > $notch_x} {
    set notch_y [expr {max($notch_y, [microns [$bounds yMax]])}]
  }
}

# Lanes 0 and 1 against the north edge, lane 1 against the notch. Lanes 2 and 3 against the east edge, lane 2
# against the notch.
set north_y [snap [expr {$core_top - $macro_height}] $macro_step down]
set lane_rows [dict create]
dict set lane_rows 0 [list [row_places $core_low] $north_y]
dict set lane_rows 1 [list [row_places_to $notch_x] $north_y]
dict set lane_rows 2 [list [row_places_to $core_high] [snap [expr {$notch_y - $macro_height}] $macro_step down]]
dict set lane_rows 3 [list [row_places_to $core_high] [snap $core_low $macro_step up]]

# The occupancy map is read with its neighbor select in one cycle, so it takes the end of the row nearest the
# centre of the corner square. The node FIFOs fill the other places in name order.
set corner [expr {$::env(DIE_SIZE) - $::env(NOTCH_SIZE)}]
set centre [expr {$corner / 2.0}]
dict for {lane insts} $lanes {
  if {![dict exists $lane_rows $lane]} {
    error "no place for the SRAMs of lane $lane"
  }
  lassign [dict get $lane_rows $lane] places y
  set ends [list [lindex $places 0] [lindex $places end]]
  set distances {}
  foreach place $ends {
    set x [expr {[lindex $place 0] + $macro_width / 2}]
    lappend distances [expr {hypot($x - $centre, $y - $centre)}]
  }
  set map_place [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 2}]
  set maps [lsearch -all -inline -glob [lmap inst $insts {$inst getName}] *map*]
  if {[llength $maps] != 1} {
    error "lane $lane has [llength $maps] occupancy map SRAMs"
  }
  set order [lsort [lmap inst $insts {$inst getName}]]
  set order [lsearch -all -inline -not -exact $order [lindex $maps 0]]
  set order [linsert $order $map_place [lindex $maps 0]]
  foreach name $order place $places {
    lassign $place x orientation
    set inst [$block findInst $name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "lane %s %-45s %8.3f %8.3f %s" $lane $name $x $y $orientation]
  }
}

# Rows are cut around each macro with its halo, and taps go in the rows that are left.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

write_stage 3_macros
