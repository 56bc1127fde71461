# Power grid of ogd: rails on M1 and M2, straps on M5, M6 and M7, mesh on M8 and M9
source [file join [file dirname [info script]] kit.tcl]

read_stage 4_pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 that carries the supply pins of
# the block and takes the bumps. Every layer joins the next one up, so no via stack skips a layer.
set strap_pitch $::env(STRAP_PITCH)
set mesh_pitch $::env(MESH_PITCH)
set mesh_width $::env(MESH_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
# M5 straps at half the pitch of the others, so that the rails in the channels between the SRAMs reach a strap
# pair within 2.7 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# M7 straps stay under the layer's 0.64 um width limit, and VDD and VSS alternate evenly.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch \
  -offset 2.7
# M8 and M9 straps are as wide as the 1 um spacing of long wires allows, and VDD and VSS alternate evenly.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at 80 nm pitch keep the 45 nm cut spacing of the layout rules, which the via generator does not read.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
# M8 to M9 vias at the pitch that the GDS rules take
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over each macro reach its horizontal M4 supply pins and meet the core grid's M6 straps, which
# cross the macro like the M7, M8 and M9 straps above them. The SRAMs draw two thirds of the power, so their M5
# straps stand twice as dense as the rest.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SRAM_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 5_power_grid
