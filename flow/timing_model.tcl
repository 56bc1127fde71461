# Liberty model of a final database at one corner
source [file join [file dirname [info script]] kit.tcl]

# One corner a session: with several loaded, the fast model takes the slow corner's delays.
set corner $::env(VIEW_CORNER)
read_db [file join $::env(VIEW_SOURCE) final.odb]
read_libraries [list $corner]
read_sdc $::env(VIEW_SDC)
read_spef [file join $::env(VIEW_SOURCE) final.spef]

set path $::env(VIEW_LIBERTY)
set library [file rootname [file tail $path]]
write_timing_model -library_name $library -cell_name $::env(DESIGN) $path

# The writer gives the supply ports as signal inputs. They become supply pins at the corner's voltage.
set file [open $path]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$path gives no nominal voltage"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pattern $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]} {
    error "$path has no signal pin $name to turn into a supply pin"
  }
}
set file [open $path w]
puts -nonewline $file $text
close $file
puts "timing model: $library at $voltage V, $path"
