# Detailed routing of the nets that the ECO changed
source [file join [file dirname [info script]] .. flow kit.tcl]

set eco_dir $::env(ECO_DIR)
set started [clock seconds]

read_db [file join $eco_dir 1_repaired.odb]
set block [ord::get_db_block]

# The router takes a net without wires from its guides, so a net with neither would be left open.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && ![llength [$net getGuides]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "no wires and no guides: [$net getName]"
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets have neither wires nor guides"
}

route_in_detail [file join $::env(ECO_REPORT_DIR) route_drc.rpt]
puts "minutes: [expr {([clock seconds] - $started) / 60}] to route"

write_db [file join $eco_dir 2_routed.odb]
