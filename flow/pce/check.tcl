# pce checks after the first global placement

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)

open_stage scan
source $::env(SIGNOFF_HOME)/sdc.tcl

# warnings and errors while a mode's SDC is read, such as names that match nothing
proc sdc_faults {mode file} {
  set text ""
  if {[catch {tee -variable text -quiet [list read_sdc -mode $mode $file]} message]} {
    append text "\n\[ERROR\] $message"
  }
  define_scene $mode -mode $mode -liberty $::corner_lib_files(slow)
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      lappend faults "$mode: $line"
    }
  }
  return $faults
}

# endpoints and register clock pins that a mode leaves untimed; a scan data pin whose enable the mode
# holds at 0 is idle and passes, as sign-off lets it
proc timing_faults {mode} {
  set_mode $mode
  set text ""
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
  set faults {}
  set idle 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    if {[idle_scan_input $name]} {
      incr idle
      continue
    }
    lappend faults "$mode: $name"
  }
  if {$idle} {
    puts "check: $mode leaves $idle scan data pins idle behind scan_en"
  }
  return $faults
}

proc idle_scan_input {name} {
  if {![regexp {^(.*)/SCD$} $name -> inst]} {
    return 0
  }
  set pin [sta::find_pin [string map {[ \\[ ] \\]} $inst]/SCE]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  set text ""
  tee -variable text -quiet [list report_constant $pin]
  return [regexp {SCE\s+0} $text]
}

# macros outside the core, off the manufacturing grid, loose or overlapping
proc macro_faults {} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set macros [lsearch -all -inline -not [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# supply pins on no net or the wrong one, and supply nets whose shapes fall apart
proc supply_faults {} {
  set faults {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend faults "$net: $message"
    }
  }
  return $faults
}

# nets that share a name with an instance, which netlist readers refuse
proc name_faults {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] 1
  }
  set faults {}
  foreach net [[block] getNets] {
    if {[dict exists $cells [$net getName]]} {
      lappend faults "net [$net getName] has the name of an instance"
    }
  }
  return $faults
}

# run one check, print what it finds, and count it
proc report_check {name faults channel} {
  puts $channel "$name: [llength $faults] faults"
  foreach fault [lrange $faults 0 49] {
    puts $channel "  $fault"
  }
  puts "check: $name: [llength $faults] faults"
  return [llength $faults]
}

# the design's own faults
file mkdir $build_dir/check
set report [open $build_dir/check/check.rpt.part w]
set total 0
foreach mode $modes {
  incr total [report_check "sdc $mode" [sdc_faults $mode $mode_sdc($mode)] $report]
}
foreach mode $modes {
  incr total [report_check "timing $mode" [timing_faults $mode] $report]
}
incr total [report_check macros [macro_faults] $report]
incr total [report_check supplies [supply_faults] $report]
incr total [report_check names [name_faults] $report]

# each check must also catch a fault put in on purpose: a name that matches nothing
set spoiled [open $build_dir/check/spoiled.sdc w]
puts $spoiled "source [file normalize $mode_sdc([lindex $modes 0])]"
puts $spoiled "set_false_path -to \[get_pins no_such_instance/D\]"
close $spoiled
set missed {}
if {![llength [sdc_faults spoiled $build_dir/check/spoiled.sdc]]} {
  lappend missed "an SDC name that matches nothing"
}

# a mode with a clock and nothing else
set bare [open $build_dir/check/bare.sdc w]
puts $bare "create_clock -name clk_fab -period 10.0 \[get_ports clk_fab\]"
close $bare
sdc_faults bare $build_dir/check/bare.sdc
if {![llength [timing_faults bare]]} {
  lappend missed "an unconstrained endpoint"
}

# one SRAM over another
set_mode [lindex $modes 0]
set macros [instances_of RM_IHPSG13_*]
set moved [lindex $macros 0]
lassign [[lindex $macros 1] getLocation] x y
lassign [$moved getLocation] x0 y0
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1}] $y
if {![llength [macro_faults]]} {
  lappend missed "an overlapping macro"
}
$moved setLocation $x0 $y0
$moved setPlacementStatus FIRM

# a cell off its supply
set cell [lindex [instances_of sg13g2_nand2_1] 0]
set pin [$cell findITerm VDD]
set net [$pin getNet]
$pin disconnect
if {![llength [supply_faults]]} {
  lappend missed "an unconnected supply pin"
}
$pin connect $net

# a net named like an instance
set twin [odb::dbNet_create [block] [[lindex $macros 0] getName]]
if {![llength [name_faults]]} {
  lappend missed "a net named like an instance"
}
odb::dbNet_destroy $twin
foreach item $missed {
  puts $report "self-test: missed $item"
  puts "check: self-test missed $item"
}
close $report


# pass only if the design is clean and every planted fault was found
if {$total || [llength $missed]} {
  error "check: $total faults, [llength $missed] planted faults missed, see $build_dir/check/check.rpt.part"
}
file rename -force $build_dir/check/check.rpt.part $build_dir/check/check.rpt
puts "check: no faults, and every planted fault was found"
