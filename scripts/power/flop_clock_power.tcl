# Clock-pin power of every register

proc say {text} {
  puts "flop_clock_power: $text"
  flush stdout
}

proc fail {text} {
  puts "flop_clock_power: FAIL $text"
  exit 1
}

foreach name {POWER_RUN POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run [file normalize $::env(POWER_RUN)]
set output [file normalize $::env(POWER_OUT)]
set top [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : "pce"}]
set started [clock seconds]

# take the inputs that the run's power script names
set power_script $run/power/power.tcl
if {![file readable $power_script]} {
  fail "cannot read $power_script"
}
namespace eval ::so {}
set handle [open $power_script]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $handle
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    fail "$power_script sets no ::so::$name"
  }
}

# The timer alone cannot read the database, so it reads the Verilog that the
# layout export wrote from the same database, next to it.
set netlist [file rootname $::so::odb].v
foreach input [concat $::so::libs [list $netlist $::so::spef $::so::annotate $run/power/ports.sdc]] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}

# load the design as the run did
foreach liberty $::so::libs {
  read_liberty $liberty
}
read_verilog $netlist
link_design $top
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run/power
source ports.sdc
source $::so::annotate
say "design and activity read in [expr {[clock seconds] - $started}] s"

# find the registers and their clock pins
set registers {}
set data_pins {}
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set clocked 0
  set others {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} {
      continue
    }
    if {[get_property [$pin liberty_port] is_register_clock]} {
      set clocked 1
    } else {
      lappend others $pin
    }
  }
  if {!$clocked} {
    continue
  }
  lappend registers $inst
  foreach pin $others {
    if {[$pin net] eq "NULL"} {
      continue
    }
    set activity [get_property $pin activity]
    if {[lindex $activity 2] ne "user"} {
      incr unannotated
    }
    lappend data_pins [list $pin [lindex $activity 1]]
  }
}
if {$unannotated} {
  fail "$unannotated data-side register pins carry no annotated activity"
}
say "[llength $registers] registers, [llength $data_pins] data-side pins"

# measure each register with the run's activity
set scene [sta::cmd_scene]
foreach inst $registers {
  set full($inst) [lindex [sta::instance_power $inst $scene] 3]
}

# Stop every data-side pin but keep its duty, so the state-dependent
# leakage and clock-pin tables are weighted as in the run.
foreach entry $data_pins {
  lassign $entry pin duty
  sta::set_power_pin_activity $pin 0 $duty
}

# measure again and write both
set out [open $output w]
puts $out "instance\tcell\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tclock_total_w"
set full_sum 0.0
set clock_sum 0.0
foreach inst $registers {
  set parts [sta::instance_power $inst $scene]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $out [join [list $name [get_property $inst ref_name] $full($inst) {*}$parts] \t]
  set full_sum [expr {$full_sum + $full($inst)}]
  set clock_sum [expr {$clock_sum + [lindex $parts 3]}]
}
close $out
say [format "registers %.4f mW, of which clock pins %.4f mW" [expr {$full_sum * 1e3}] [expr {$clock_sum * 1e3}]]
say "wrote $output in [expr {[clock seconds] - $started}] s"
puts "FLOP CLOCK POWER DONE"
