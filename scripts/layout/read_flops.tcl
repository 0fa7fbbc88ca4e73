# Read flops against their SRAM pins

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set stage $::env(READ_STAGE)
open_stage $stage

# each flop whose D an SRAM output drives, through buffers and inverters, by register
set distances [dict create]
foreach sram [instances_of RM_IHPSG13_*] {
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
          set flop [$inst getBBox]
          set distance [expr {abs(([$flop xMin] + [$flop xMax]) / 2 - $px) + abs(([$flop yMin] + [$flop yMax]) / 2 - $py)}]
          set register [regsub {\[\d+\].*$} [string map {\\ {}} [$inst getName]] {}]
          dict lappend distances $register [um $distance]
        }
      }
    }
  }
}

# the farthest and the mean distance of each register's flops
if {![dict size $distances]} {
  error "read_flops: no flop loads an SRAM output"
}
dict for {register values} $distances {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "read_flops: %s %-28s %3d flops, mean %6.1f um, farthest %6.1f um from the SRAM pin" $stage $register \
    [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
