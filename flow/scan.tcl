# Scan flop replacement of ogd: every flop but the reset synchronizers becomes a scan flop
source [file join [file dirname [info script]] kit.tcl]

read_stage 5_power_grid
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN and SDFH both give QN as the inverse of the data, so with scan_en low the swap keeps the function. The
# reset synchronizers' flops have an asynchronous reset, which no scan flop has, and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster $::env(SCAN_CELL)_ASAP7_75t_$flavour]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "$name.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # The scan inputs stay open until the chains are stitched by location after global placement.
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

global_connect

puts "scan flops: $swapped"
puts "flops kept: [llength $kept]"
foreach name $kept {
  puts "  $name"
}

write_stage 6_scan
