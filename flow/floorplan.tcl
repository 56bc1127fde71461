# Floorplan of ogd: the L outline, rows and tracks
source [file join [file dirname [info script]] kit.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries slow
read_verilog [file join $::env(BUILD_DIR) 1_synth.v]
link_design $::env(DESIGN)

# The buffers from logic mapping are removed, and repair after placement buffers where the wires need it.
remove_buffers

# OpenROAD takes a rectilinear die and core, and cuts the rows at the notch.
initialize_floorplan -site $::env(SITE) -die_area [outline 0] -core_area [outline $::env(CORE_MARGIN)]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Outline report
set block [ord::get_db_block]
set rows [llength [$block getRows]]
puts "rows: $rows"

write_stage 2_floorplan
