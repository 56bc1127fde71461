# Abstract of a final database for the chip's placement and routing
source [file join [file dirname [info script]] kit.tcl]

read_db [file join $::env(VIEW_SOURCE) final.odb]
set block [ord::get_db_block]
set lef_path $::env(VIEW_LEF)
set raw_path [file join $::env(VIEW_WORK) abstract_raw.lef]
write_abstract_lef -bloat_occupied_layers $raw_path

# The writer gives the bounding box as the obstruction of every layer, notch included, and the supply nets only
# on M9. We keep its signal pins as placed and write the supply pins and obstructions from the database.
set supply_pins {}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach layer {M8 M9} {
    set rects {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend rects [format "        RECT  %.4f %.4f %.4f %.4f ;" [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
    if {![llength $rects]} {
      error "[$net getName] has no straps on $layer"
    }
    lappend shapes "      LAYER $layer ;" {*}$rects
  }
  lappend supply_pins "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" \
    "    PORT" {*}$shapes "    END" "  END [$net getName]"
}
if {[llength $supply_pins] == 0} {
  error "the database has no supply nets"
}

# Obstructions follow the L, so the notch stays free for the neighbor's routing. SIZE stays the bounding box,
# because the kit's technology LEF has no overlap layer that could give the L as the boundary.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set corner [format " %.4f %.4f" [microns [$point getX]] [microns [$point getY]]]
  if {$index == 0} {
    set first $corner
  } elseif {$corner eq $first} {
    break
  }
  append corners $corner
}
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstructions "    LAYER $layer ;" "      POLYGON$corners ;"
}
lappend obstructions "  END"

# Signal pins from the writer, the rest from above
set raw [open $raw_path]
set lines [split [read $raw] "\n"]
close $raw
set kept {}
set pin {}
set in_obstructions 0
foreach line $lines {
  if {$in_obstructions} {
    set in_obstructions [expr {$line ne "  END"}]
  } elseif {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {[llength $pin]} {
    lappend pin $line
    if {[regexp {^  END (\S+)$} $line -> name] && $name eq [lindex [lindex $pin 0] 1]} {
      if {![regexp {USE (POWER|GROUND)} [join $pin]]} {
        lappend kept {*}$pin
      }
      set pin {}
    }
  } elseif {[regexp {^  PIN \S+$} $line]} {
    set pin [list $line]
  } elseif {$line eq "END $::env(DESIGN)"} {
    lappend kept {*}$supply_pins {*}$obstructions $line
  } else {
    lappend kept $line
  }
}
set lef [open $lef_path w]
puts -nonewline $lef [join $kept "\n"]
close $lef

# The result must read back into the database as a master.
read_lef -library $lef_path
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "$lef_path holds no macro $::env(DESIGN)"
}
puts [format "abstract: %d pins, %d obstruction shapes, %s" [llength [$master getMTerms]] \
  [llength [$master getObstructions]] $lef_path]
