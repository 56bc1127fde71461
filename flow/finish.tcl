# Final database and hand-off views of ogd
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

read_stage 12_routed
set block [ord::get_db_block]
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# Fill every row, then tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

# Final database and views
write_stage final
write_def [file join $build_dir final.def]

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build_dir final.v]

# GDS from the DEF, with the kit's cell layouts in place of their abstracts
exec klayout -b -r [file join [file dirname [info script]] stream.py] \
  -rd design=$::env(DESIGN) \
  -rd design_def=[file join $build_dir final.def] \
  -rd lefs=[concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] \
  -rd gds=$::env(CELL_GDS) \
  -rd tech=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd empty=$::env(GDS_EMPTY) \
  -rd out=[file join $build_dir final.gds] >@ stdout 2>@ stderr

# Extracted parasitics, read for each corner
read_libraries {slow fast}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $build_dir final.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner slow \
  > [file join $report_dir final_setup.txt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner fast \
  > [file join $report_dir final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir final_electrical.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_port_skew
report_design_area

# Cells without fill and taps, and the share of each threshold flavour
report_flavours $physical_only

# Supply drop
# The platform gives M8 and M9 no resistance, which stops the drop analysis. The values are those of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file [file join $report_dir final_grid_$net.txt]
}
