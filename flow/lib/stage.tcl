# Stage databases and views

# read the technology, cell and macro views
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  read_corner_libs
}

# read Liberty for the slow corner, and for the fast one where hold is repaired
proc read_corner_libs {{corners slow}} {
  set ::corners $corners
  foreach corner $corners {
    set libs [list $::cell_libs($corner)]
    foreach master $::macro_masters {
      lappend libs $::sram_dir/lib/${master}_$::macro_corners($corner).lib
    }
    set ::corner_lib_files($corner) $libs
    foreach lib $libs {
      read_liberty $lib
    }
  }
}

# wire values of the kit's flow
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_extraction_rules_file $::platform_dir/IHP_rcx_patterns.rules
}

# open the database that a stage saved
proc open_stage {stage {corners slow}} {
  read_corner_libs $corners
  read_db $::build_dir/$stage/$::design.odb
  set_wire_values
  set_dont_use $::dont_use_cells
}

# save a stage as database, DEF and a netlist without fill cells
proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $::build_dir/$stage/$::design.v
  puts "saved stage $stage"
}

# the design's block
proc block {} {
  return [ord::get_db_block]
}

# instances whose names match a glob pattern
proc instances_named {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# instances whose masters match a glob pattern
proc instances_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# microns to database units and back
proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}
