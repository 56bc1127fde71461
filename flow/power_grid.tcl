# Power grid of ogd: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9
source [file join [file dirname [info script]] kit.tcl]

read_stage 4_pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose mesh on M9 carries the supply pins of the block
set strap_pitch $::env(STRAP_PITCH)
set mesh_pitch $::env(MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run alike, so the mesh drops onto the M5 straps it crosses, through M6 and M7 pads.
add_pdn_connect -grid core -layers {M5 M8}
# M8 to M9 vias at the pitch that the GDS rules take
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over each macro reach its horizontal M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 5_power_grid
