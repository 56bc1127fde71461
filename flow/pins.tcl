# Pin placement of ogd: bitstream west, points at the notch's inner corner, the rest south
source [file join [file dirname [info script]] kit.tcl]

read_stage 3_macros
set block [ord::get_db_block]

set box $::env(DIE_SIZE)
set corner [expr {$box - $::env(NOTCH_SIZE)}]
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)
set pin_width 0.024
set pin_length 0.2

# Ports whose names match any of the patterns, in the order of the patterns and then of their bits
proc ports {args} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $args {
    set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# Bits low to high of a bus
proc bits {name low high} {
  set found {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend found "$name\[$bit\]"
  }
  return $found
}

# The nearest track of a layer: y for a horizontal layer, x for a vertical one
proc track {value layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[$grid getTechLayer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set origin [microns $origin]
  set step [microns $step]
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Pins spread evenly from start to end along one edge. An edge is west, east, south or north by the side on which
# the block lies: a pin on the notch's west edge faces east, out of the block.
proc place_along {names side position start end} {
  global horizontal vertical pin_width pin_length
  set count [llength $names]
  set step [expr {$count > 1 ? double($end - $start) / ($count - 1) : 0}]
  set half [expr {$pin_length / 2}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $side {
      west  { set layer $horizontal; set location [list [expr {$position + $half}] [track $along $horizontal]] }
      east  { set layer $horizontal; set location [list [expr {$position - $half}] [track $along $horizontal]] }
      south { set layer $vertical; set location [list [track $along $vertical] [expr {$position + $half}]] }
      north { set layer $vertical; set location [list [track $along $vertical] [expr {$position - $half}]] }
    }
    set size [expr {$layer eq $horizontal ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Bitstream along the west edge of the corner square, beside the dispatcher
place_along [ports s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tdata*] west 0 8 [expr {$corner - 8}]

# Points on both inner edges of the notch, control nearest its inner corner
set span $::env(POINT_PIN_SPAN)
set first_point [concat [ports m_axis_tvalid m_axis_tlast m_axis_tuser*] [bits m_axis_tkeep 0 7] [bits m_axis_tdata 0 63]]
set second_point [concat [ports m_axis_tready] [bits m_axis_tkeep 8 15] [bits m_axis_tdata 64 127]]
place_along $first_point east $corner [expr {$corner + 1}] [expr {$corner + $span}]
place_along $second_point north $corner [expr {$corner + 1}] [expr {$corner + $span}]

# Register port beside the register file, clock at the middle of the south edge, then reset and test pins
place_along [ports reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*] south 0 8 \
  [expr {$box / 2 - 6}]
place_along [ports clk] south 0 [expr {$box / 2}] [expr {$box / 2}]
place_along [ports rst_n scan_en test_mode scan_in* scan_out*] south 0 [expr {$box / 2 + 4}] [expr {$box - 8}]

# Every port placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no pin"
  }
}

write_stage 4_pins
