# Ports of each Liberty model as OpenSTA reads them
set out [open $::env(VIEW_PORTS) w]
foreach path $::env(VIEW_LIBERTIES) {
  set library [file rootname [file tail $path]]
  read_liberty $path
  foreach pin [get_lib_pins $library/$::env(DESIGN)/*] {
    puts $out "$library [get_full_name $pin] [get_property $pin direction]"
  }
}
close $out
