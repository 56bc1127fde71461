# Global placement of ogd, timing driven at the slow corner
source [file join [file dirname [info script]] kit.tcl]

read_stage 6_scan
open_timing slow

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_stage 7_global_place
