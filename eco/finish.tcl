# Fill, final database, hand-off views and extracted parasitics of the ECO
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow final.tcl]

set eco_dir $::env(ECO_DIR)

read_db [file join $eco_dir 2_routed.odb]
fill_rows
write_final_views $eco_dir

read_libraries {slow}
extract_spef [file join $eco_dir final.spef] {slow}

report_flavours [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
