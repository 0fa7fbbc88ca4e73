# Repairs on shared nets

# An SRAM input pin whose net also feeds logic gets a buffer of its own, so that the SRAM's hold margin is
# paid on its own branch. On the shared net the hold cells delayed the other loads too: 0.84 ns of them
# sat on the queue's write pointer ahead of both u_queue0's A_ADDR[0] and the retire unit's room check.
proc split_sram_inputs {} {
  set split {}
  foreach inst [instances_of RM_IHPSG13_*] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set logic 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          incr logic
        }
      }
      if {$logic} {
        lappend split [$iterm getInst] [[$iterm getMTerm] getName] $net
      }
    }
  }
  set count 0
  foreach {inst pin net} $split {
    set base [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin" _]
    insert_buffer -buffer_cell $::hold_split_buffer -load_pins [list [sta::find_pin "[$inst getName]/$pin"]] \
      -buffer_name hold_split_$base -net_name hold_split_$base
    incr count
  }
  puts "repairs: $count SRAM input pins on nets that also feed logic take a buffer of their own"
}

# The nets from the first cell with several inputs to a flop's D pin, through single buffers and inverters
proc mux_to_flop_nets {flop} {
  set nets {}
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend nets $net
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  return $nets
}

# Repair hold with the split SRAM inputs' shared nets and the capture flops' paths from their enable muxes
# held, so that the delay goes on the branches that need it. Hold cells between a capture flop's enable mux
# and its D pin lie on smp_valid's setup path as well as smp_frame's hold path.
proc repair_hold_on_branches {margin} {
  split_sram_inputs
  set held {}
  foreach buffer [instances_named hold_split_*] {
    lappend held [[$buffer findITerm A] getNet]
  }
  foreach pattern $::hold_mux_flops {
    foreach flop [instances_named $pattern] {
      if {[[$flop getMaster] isSequential]} {
        lappend held {*}[mux_to_flop_nets $flop]
      }
    }
  }
  set marked {}
  foreach net [lsort -unique $held] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  puts "repairs: [llength $marked] nets held while hold is repaired"
  repair_timing -hold -hold_margin $margin
  foreach net $marked {
    $net setDoNotTouch 0
  }
}

# The buffers of the tree behind a flop's output, through inverters
proc fanout_tree_buffers {flop} {
  set buffers {}
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $buffers
}

# Take out the buffer trees behind the listed flops, for the next repair_design to build again. Setup
# repair left the mode flop's 415 loads behind up to 14 levels of small buffers, and 1.6 ns of them lay on
# the configuration path.
proc clear_fanout_trees {} {
  foreach pattern $::rebuilt_fanout_flops {
    foreach flop [instances_named $pattern] {
      set buffers [fanout_tree_buffers $flop]
      if {[llength $buffers]} {
        remove_buffers [lmap inst $buffers { sta::find_instance [$inst getName] }]
      }
      puts "repairs: [llength $buffers] buffers behind [$flop getName] taken out, [llength [fanout_tree_buffers $flop]] left"
    }
  }
}
