# Port registers against the mean arrival of their clock at each corner. The limit is the specification's port
# skew, which sign-off measures in the same way.

# Registers reached from a port whose name matches ports through at most ten cells, forward from an input or back
# from an output. The default is the functional ports that have a budget.
proc port_registers {{ports {^(s_axis_|m_axis_|reg_(req|we|addr|wdata|ack|rdata))}}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp $ports $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 10 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isSequential]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" &&
                ($output ? [$other isInputSignal] : [$other isOutputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# Clock pins of the port registers, for the extra hold uncertainty that repair gives them. The registers behind the
# scan inputs count too: their input delay refers to a register's clock arrival, which moves with extraction.
proc port_register_clock_pins {} {
  set pins {}
  foreach name [concat [port_registers] [port_registers {^scan_in}]] {
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock"]
  }
  if {![llength $pins]} {
    error "no port register clock pins found"
  }
  return $pins
}

# Extra hold uncertainty on the SRAM and port register clock pins, set only while repairing
proc set_repair_hold_uncertainty {} {
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [get_pins *u_ram/clk]
  set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) [port_register_clock_pins]
}

proc unset_repair_hold_uncertainty {} {
  unset_clock_uncertainty -hold [get_pins *u_ram/clk]
  unset_clock_uncertainty -hold [port_register_clock_pins]
}

proc report_port_skew {} {
  set registers {}
  foreach name [port_registers] {
    dict set registers [string map {\\ {}} $name] 1
  }
  foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set worst 0
      set worst_name ""
      set count 0
      dict for {pin corners} $pins {
        set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        if {![dict exists $registers $inst] || ![dict exists $corners $corner]} {
          continue
        }
        incr count
        set off [expr {abs([dict get $corners $corner] - $mean)}]
        if {$off > $worst} {
          set worst $off
          set worst_name $inst
        }
      }
      puts [format "port skew %s %s: %d registers, mean %.1f ps, worst %.1f ps at %s" $clock $corner $count \
        [expr {$mean * 1e12}] [expr {$worst * 1e12}] $worst_name]
    }
  }
}
