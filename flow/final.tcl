# Fill, supply check and views of a final database, for the flow and the ECO

set ::flow_dir [file dirname [info script]]

proc fill_rows {} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not connected"
  }
}

# Masters without signal pins: fill, taps and the like
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Database, DEF, netlist and GDS, the GDS with the kit's cell layouts in place of their abstracts
# A Verilog module has one namespace for its nets and instances, so a net that shares an instance's name (the scan
# enable tree names its nets after their buffers) is renamed before the views are written.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net $name shares an instance's name, and ${name}_net is taken"
    }
    $net rename ${name}_net
    incr renamed
  }
  puts "nets renamed apart from instances: $renamed"
}

proc write_final_views {folder} {
  rename_nets_apart
  write_db [file join $folder final.odb]
  write_def [file join $folder final.def]
  write_verilog -remove_cells [physical_only_masters] [file join $folder final.v]
  exec klayout -b -r [file join $::flow_dir stream.py] \
    -rd design=$::env(DESIGN) \
    -rd design_def=[file join $folder final.def] \
    -rd lefs=[concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] \
    -rd gds=$::env(CELL_GDS) \
    -rd tech=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd empty=$::env(GDS_EMPTY) \
    -rd out=[file join $folder final.gds] >@ stdout 2>@ stderr
}

# Parasitics from the kit's extraction rules, written once and read for each corner loaded
proc extract_spef {path corners} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $path
  foreach corner $corners {
    read_spef -corner $corner $path
  }
}
