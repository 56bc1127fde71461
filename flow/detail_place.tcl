# Electrical repair and detailed placement of ogd, with the placed timing at the slow corner
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]

read_stage 7_global_place
open_timing slow
estimate_parasitics -placement

# Port buffers, tie cells beside their loads, then slew, capacitance and fanout
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs under case analysis, so the test pins get their buffers here, at their pins.
foreach port {scan_en test_mode} {
  set bounds [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set location [list [microns [$bounds xCenter]] [expr {[microns [$bounds yMax]] + 1}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] -location $location -buffer_name ${port}_buffer
}
# The scan enable drives every scan flop. Repair alone buffered it for fanout and then for slew with large cells,
# 1,557 buffers of 278 um2 in run r18, so it gets a tree by location first and repair sizes that tree.
set scan_enable_port [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable_buffer [[lindex [$scan_enable_port getITerms] 0] getInst]
build_fanout_tree [[$scan_enable_buffer getFirstOutput] getNet] {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} 24
repair_tie_fanout -separation 0 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
repair_tie_fanout -separation 0 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]

# Repair skips nets held constant by case analysis, so the test pins are released for it and held again after.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_electrical

# Legal placement, then repair of what legalization moved
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since the power grid, and none left open
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Reports
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > [file join $report_dir place_paths.txt]
report_checks -path_delay max -format end -group_path_count 200 > [file join $report_dir place_endpoints.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir place_electrical.txt]
report_worst_slack -max
report_tns
report_design_area

# Cell counts and the share of each threshold flavour
report_flavours

write_stage 8_placed
write_def [file join $::env(BUILD_DIR) 8_placed.def]
