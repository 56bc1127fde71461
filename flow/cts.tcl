# Clock tree and timing repair of ogd
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

read_stage 9_stitched
open_timing {slow fast}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is an average over the stack. The tree is routed on M5 and above, so M5 is
# the better guess.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well before the registers around
# them. They are hung on the register tree after it is built instead.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Nets of the tree below a root net that drive register clock pins
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match "BUF*" [$master getName]] || [string match "CLKBUF*" [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    } elseif {[$master isSequential]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# SRAM clock pins onto the tree. Each SRAM gets a buffer of its own beside its pin, a twin of the nearest leaf
# buffer on the same input net, so that it is clocked with the registers around it.
foreach entry $sram_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]

  set nearest "NULL"
  set nearest_distance 0
  foreach leaf [leaf_nets $root] {
    set leaf_driver [driver $leaf]
    if {$leaf_driver eq "NULL" || ![string match "BUF*" [[$leaf_driver getMaster] getName]]} {
      continue
    }
    lassign [$leaf_driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf_driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf buffer of [$root getName] for [$inst getName]"
  }

  set name [$inst getName]
  regsub -all {[^A-Za-z0-9_]+} $name _ base
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${base}_clock_buffer]
  set bounds [$inst getBBox]
  if {2 * $pin_x < [$bounds xMin] + [$bounds xMax]} {
    set x [expr {[$bounds xMin] - 3 * $micron}]
  } else {
    set x [expr {[$bounds xMax] + $micron}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s clock beside %s, %.1f um away" $name [$nearest getName] [microns $nearest_distance]]
}

detailed_placement -max_displacement {2000 400}

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# The scan enable is released here so that hold is repaired on the shift paths too. In functional mode those
# paths are only as long as in shift, so setup there is met with ease. Hold at the SRAM data pins and at the
# port registers' inputs loses up to 10 ps from here to the extracted layout, so their clock pins get more hold
# uncertainty while repairing.
unset_case_analysis [get_ports scan_en]
set_repair_hold_uncertainty
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
unset_repair_hold_uncertainty

# Legal placement
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

write_stage 10_cts

# Reports
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner slow \
  > [file join $report_dir cts_setup.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner fast \
  > [file join $report_dir cts_hold.txt]
report_clock_skew > [file join $report_dir cts_skew.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

report_port_skew

