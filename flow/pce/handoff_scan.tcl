# pce scan chain description for the tester, from the final database
#
# Traces each chain back from its scan_out port through the flops' scan data pins, lockup latches, buffers
# and inverters to its scan_in port, and writes the chains in shift order, scan_in side first. Each segment
# between lockup latches gets its tree, found through the clock buffers to the tree's mux, and the clock
# that the timer sees at its flops in SHIFT. test_mode comes from the project's SHIFT and CAPTURE
# constraints, and scan_en in CAPTURE too. SHIFT leaves scan_en free, so that it is timed: its level in SHIFT
# is the one that sets every scan enable pin to 1, traced in the final database through the buffers and
# inverters of its tree, and it must be the other level than CAPTURE's.

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
set_thread_count $::env(PCE_THREADS)

set handoff_dir $::env(PCE_HANDOFF)
set written $handoff_dir/pce_scan_chains.txt
set generator flow/pce/handoff_scan.tcl

# the pins held by case analysis in a mode's constraints file, which must hold the ports named
proc case_values {file ports} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach {- value port} [regexp -all -inline -line {^set_case_analysis\s+(\S+)\s+\[get_ports\s+(\w+)\]} $text] {
    dict set values $port $value
  }
  foreach port $ports {
    if {![dict exists $values $port]} {
      error "handoff scan: $file holds no case analysis on $port"
    }
  }
  return $values
}

# The level of the scan enable port that sets every scan enable pin (SCE) that it reaches to 1, traced
# through the buffers and inverters of its tree; antenna diodes aside, any other load stops the run.
# Returns the level and the number of scan enable pins.
proc shift_level {} {
  set port [[block] findBTerm $::scan_enable_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "handoff scan: no net on port $::scan_enable_port"
  }
  set levels {}
  set pins 0
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCE"} {
        dict set levels [expr {$inverted ? 0 : 1}] 1
        incr pins
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [list [[output_of $inst] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [list [[output_of $inst] getNet] [expr {!$inverted}]]
      } elseif {![string match sg13g2_antenna* $master]} {
        error "handoff scan: $::scan_enable_port reaches $master [$inst getName] pin $pin, which is no scan enable"
      }
    }
  }
  if {[dict size $levels] != 1} {
    error "handoff scan: $::scan_enable_port reaches scan enable pins at [dict size $levels] levels"
  }
  return [list [lindex [dict keys $levels] 0] $pins]
}

puts "handoff scan: reading the final database"
open_stage final slow
puts "handoff scan: reading $handoff_dir/constraints/pce_shift_slow.sdc"
read_sdc $handoff_dir/constraints/pce_shift_slow.sdc

# the clocks that reach a pin, as the timer has them
proc clocks_at {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set text ""
  tee -variable text -quiet [list report_arrival $pin]
  set found {}
  foreach {- clock} [regexp -all -inline {\((\S+) [\^v]\)} $text] {
    lappend found $clock
  }
  if {![llength $found]} {
    error "handoff scan: no clock reaches [get_full_name $pin] in SHIFT"
  }
  return [join [lsort -unique $found] " "]
}

# an instance's name as the netlist has it, without the database's escapes
proc netlist_name {inst} {
  return [string map {\\\[ \[ \\\] \]} [$inst getName]]
}

# the tree that clocks a pin: the fabric's if its mux takes clk_fab in the functional modes, the core's
# if it starts at the clock entry's last NAND stage
proc tree_of {iterm} {
  set root [clock_root $iterm]
  if {$root eq "NULL" || [$root getTypeName] ne "dbInst"} {
    error "handoff scan: [[$iterm getInst] getName] has no cell at the root of its tree"
  }
  if {[$root getName] eq $::core_tree_root} {
    return core
  }
  if {[$root findITerm A0] ne "NULL" && [source_port [[$root findITerm A0] getNet]] eq $::fabric_clock_port} {
    return fabric
  }
  error "handoff scan: [[$iterm getInst] getName] is clocked from [$root getName], the root of neither tree"
}

# one chain from its scan_out back to its scan_in: {scan_in {items}}, items in shift order
proc trace_chain {chain} {
  set port [[block] findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "handoff scan: no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set items {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "handoff scan: chain $chain ends on net [$net getName], which nothing drives"
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      if {![regexp {^scan_in\[(\d+)\]$} [$driver getName]]} {
        error "handoff scan: chain $chain starts at port [$driver getName], not at a scan_in"
      }
      return [list [$driver getName] [lreverse $items]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend items [list flop [netlist_name $inst] $pin [$inst findITerm CLK]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {$master eq $::lockup_latch} {
      lappend items [list lockup [netlist_name $inst] $master [$inst findITerm GATE_N]]
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend items [list inverter [netlist_name $inst] $master {}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "handoff scan: chain $chain passes through $master [$inst getName], which is no scan cell or buffer"
    }
    if {$net eq "NULL"} {
      error "handoff scan: chain $chain breaks at [$inst getName]"
    }
  }
  error "handoff scan: chain $chain does not end"
}

set shift [case_values $mode_sdc(SHIFT) test_mode]
set capture [case_values $mode_sdc(CAPTURE) {test_mode scan_en}]
lassign [shift_level] level enables
if {[dict exists $shift scan_en] && [dict get $shift scan_en] != $level} {
  error "handoff scan: $mode_sdc(SHIFT) holds scan_en at [dict get $shift scan_en], which does not shift"
}
if {[dict get $capture scan_en] == $level} {
  error "handoff scan: $mode_sdc(CAPTURE) holds scan_en at $level, which shifts"
}
dict set shift scan_en $level
puts "handoff scan: scan_en at $level sets all $enables scan enable pins to 1"

set lines [list \
  "# pce scan chains of the final layout, for the tester" \
  "#" \
  "# Generated by $generator from the final database, traced from each scan_out back to its" \
  "# scan_in. Do not edit. The format is described in the integration notes under Scan." \
  "" \
  "mode SHIFT test_mode [dict get $shift test_mode] scan_en [dict get $shift scan_en]" \
  "mode CAPTURE test_mode [dict get $capture test_mode] scan_en [dict get $capture scan_en]"]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [trace_chain $chain] scan_in items
  set flops [llength [lsearch -all -index 0 $items flop]]
  lappend lengths $flops
  lappend lines "" "chain $chain $scan_in scan_out\[$chain\] length $flops"
  set segment 0
  set open 1
  foreach item $items {
    lassign $item kind name detail iterm
    if {$kind eq "flop" && $open} {
      lappend lines "segment $segment tree [tree_of $iterm] clock [clocks_at $iterm]"
      set open 0
    }
    switch -- $kind {
      flop {
        lappend lines "flop $name $detail"
      }
      lockup {
        lappend lines "lockup $name $detail tree [tree_of $iterm] clock [clocks_at $iterm]"
        incr segment
        set open 1
      }
      inverter {
        lappend lines "inverter $name $detail"
      }
    }
  }
  lappend lines "end chain $chain"
}

set channel [open $written w]
puts $channel [join $lines "\n"]
close $channel
puts "handoff scan: wrote $scan_chains chains of [join $lengths { }] flops to $written"
