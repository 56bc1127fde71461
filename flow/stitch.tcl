# Scan chains of ogd, stitched by location on the placed design
source [file join [file dirname [info script]] kit.tcl]

read_stage 8_placed
open_timing slow
set block [ord::get_db_block]
set db [ord::get_db]

# Position along a Hilbert curve of order 8 over the die box. The curve starts at the southwest corner and ends at
# the southeast one, so that each run of it is a compact patch of the L.
proc hilbert_index {x y} {
  set side 256
  set index 0
  for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set right [expr {($x & $half) > 0}]
    set upper [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flops by clock domain
set die [$block getDieArea]
set scale [expr {255.0 / max([$die dx], [$die dy])}]
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match "$::env(SCAN_CELL)_*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [hilbert_index [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}]]
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {$clock eq "reg_clk"} {
    lappend port_flops [list $key $inst]
  } else {
    lappend core_flops [list $key $inst]
  }
}

# Chains: the core clock's flops cut into equal runs along the curve, the register port clock's flops in the last
proc run_order {flops} {
  set ordered {}
  foreach entry [lsort -integer -index 0 $flops] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set chain_count $::env(SCAN_CHAINS)
set core_order [run_order $core_flops]
set core_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_order] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_order] / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [run_order $port_flops]

# Each synchronizer's first stage is followed in its chain by its second stage, which its output feeds anyway
# through the reset gate. The first stage then never ends a chain, where it would drive the scan output as well.
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $load
          }
        } elseif {[$load getFirstOutput] ne "NULL"} {
          lappend next [[$load getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  error "synchronizer stage [$inst getName] feeds no flop"
}

set pairs {}
foreach chain $chains {
  foreach inst $chain {
    if {[string match "*first_stage*" [$inst getName]]} {
      dict set pairs $inst [second_stage $inst]
    }
  }
}
set seconds [dict values $pairs]
set ordered_chains {}
foreach chain $chains {
  set ordered {}
  foreach inst $chain {
    if {$inst in $seconds} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $pairs $inst]} {
      lappend ordered [dict get $pairs $inst]
    }
  }
  lappend ordered_chains $ordered
}
set chains $ordered_chains

# A buffer beside a port pin, placed so that legalization moves it only a little
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set micron [$block getDbUnitsPerMicron]
proc port_buffer {name bterm} {
  global block buffer_master micron
  set bounds [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [$bounds xMin] [expr {[$bounds yMax] + $micron}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan output nets are tied low in the RTL. Each tie is cut off, and the port takes the end of its chain.
proc free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "TIE*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitch: scan input, then each flop's QN into the next flop's SI, then the scan output. SDFHx1 has only QN, so
# the data is inverted at every stage.
set report [open [file join $::env(REPORT_DIR) scan_chains.txt] w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set input_buffer [port_buffer scan_in_buffer_$index $scan_in]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set link [odb::dbNet_create $block scan_in_${index}_buffered]
  [$input_buffer findITerm Y] connect $link

  foreach inst $chain {
    [$inst findITerm SI] connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $link
    }
  }

  free_output $scan_out
  set output_buffer [port_buffer scan_out_buffer_$index $scan_out]
  [$output_buffer findITerm A] connect $link
  set port_net [odb::dbNet_create $block scan_out_${index}_port]
  [$output_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  set clock [[[[lindex $chain 0] findITerm CLK] getNet] getName]
  puts [format "chain %2d: %4d flops, clock %s" $index [llength $chain] $clock]
  puts $report "chain $index [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

# Every scan enable pin on the buffered scan enable tree
set open_enables 0
foreach chain $chains {
  foreach inst $chain {
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr open_enables
    }
  }
}
if {$open_enables} {
  error "$open_enables scan flops have no scan enable"
}

# Long links to the port pins are buffered, as are the test pins under case analysis.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement {2000 400}
check_placement -verbose

write_stage 9_stitched
