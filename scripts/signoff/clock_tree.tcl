# Clock tree insertion and skew

set start [clock seconds]
set build [expr {[info exists ::env(OWN_OUT)] && $::env(OWN_OUT) ne "" ? $::env(OWN_OUT) : "build/own_checks"}]
file mkdir $build
set misses {}
set notes {}

proc say {text} {
  puts "clock_tree: $text"
  flush stdout
}

proc note {text} {
  lappend ::notes $text
  say $text
}

# the stage named in OWN_STAGE, else the latest with a DEF, of the layout in OWN_LAYOUT or build/pce
set layout [expr {[info exists ::env(OWN_LAYOUT)] && $::env(OWN_LAYOUT) ne "" ? $::env(OWN_LAYOUT) : "build/pce"}]
set stage [expr {[info exists ::env(OWN_STAGE)] ? $::env(OWN_STAGE) : ""}]
if {$stage eq ""} {
  foreach candidate {final route clock place} {
    if {[file exists $layout/$candidate/pce.def]} {
      set stage $candidate
      break
    }
  }
}
set def_file $layout/$stage/pce.def
if {$stage eq "" || ![file exists $def_file]} {
  say "FAIL, cannot run: no layout DEF under $layout"
  exit 2
}
note "stage $stage, $def_file"
if {$stage ni {clock route final}} {
  note "note: stage $stage comes before the clock trees, so its figures are those of unbuffered clock nets"
}

# technology, cells and SRAMs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
if {[info exists ::env(PCE_VARIANT)] && $::env(PCE_VARIANT) eq "long"} {
  set srams [lreplace $srams 0 0 RM_IHPSG13_1P_1024x64_c2_bm_bist]
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $def_file
say "read the layout"

# Liberty of each corner
set corners {slow fast typ}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set cell_corner(typ) typ_1p20V_25C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
foreach corner $corners {
  set libs($corner) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach sram $srams {
    lappend libs($corner) $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
  }
  foreach lib $libs($corner) {
    if {![file exists $lib]} {
      say "FAIL, cannot run: no Liberty file $lib"
      exit 2
    }
    read_liberty $lib
  }
}

# Read the modes with unbuilt trees: the port budgets do not move a clock arrival, and this saves a pass per mode.
set ::clock_tree_built 0
set modes {WIDE PREC SHIFT}
set sdc(WIDE) constraints/pce_wide.sdc
set sdc(PREC) constraints/pce_prec.sdc
set sdc(SHIFT) constraints/pce_shift.sdc
foreach mode $modes {
  read_sdc -mode $mode $sdc($mode)
}

# A self-test times a copy of WIDE in which one leaf buffer of the core tree is twenty times slower. It is
# set up before the first timing, because derates given after it were seen to change no arrival.
set self_test [expr {[info exists ::env(OWN_SELF_TEST)] && $::env(OWN_SELF_TEST) eq "1"}]
if {$self_test} {
  set slowed ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set slowed [[$driver getInst] getName]
        break
      }
    }
  }
  if {$slowed eq ""} {
    say "FAIL, cannot run: no scan flop is clocked from a buffer to slow for the self-test"
    exit 2
  }
  read_sdc -mode FAULT $sdc(WIDE)
  set_mode FAULT
  set_timing_derate -early -cell_delay 20.0 [get_cells $slowed]
  set_timing_derate -late -cell_delay 20.0 [get_cells $slowed]
}

# extracted wires where the stage has them, else the placement's estimate
set spef $layout/$stage/pce.spef
set spef_option {}
set twins {}
if {[file exists $spef]} {

  # A net named like an instance has its inner SPEF nodes read as that instance's pins. Name those nets and
  # silence the warnings, and fail further down if one of them carries a clock.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend twins [$net getName]
    }
  }
  if {[llength $twins]} {
    note "note: nets named like instances, whose inner SPEF nodes are dropped: [join $twins {, }]"
  }
  suppress_message STA 1652
  read_spef -name extracted $spef
  set spef_option {-spef extracted}
  note "parasitics from $spef"
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) {*}$spef_option
  }
}
if {$self_test} {
  define_scene FAULT_slow -mode FAULT -liberty $libs(slow) {*}$spef_option
}
if {![llength $spef_option]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  note "note: no SPEF in $layout/$stage, parasitics estimated from the placement"
}
foreach mode [concat $modes [expr {$self_test ? "FAULT" : ""}]] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
say "modes [join $modes {, }] at corners [join $corners {, }] read after [expr {[clock seconds] - $start}] s"

# {clock {pin {early late}}} at the rising edge of every edge-triggered clock pin in a scene
proc arrivals {scene pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
      dict set found $clock [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# min, max and mean of the midpoints between early and late, which leaves out the derates
proc figures {arrivals names} {
  set values [lmap name $names { expr {([lindex [dict get $arrivals $name] 0] + [lindex [dict get $arrivals $name] 1]) / 2.0} }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}

# sinks of each tree, found in WIDE at the slow corner
set_mode WIDE
set pins [all_registers -edge_triggered -clock_pins]
set latches [lmap pin [all_registers -level_sensitive -clock_pins] { get_full_name $pin }]
set wide [arrivals WIDE_slow $pins]
foreach pin $pins {
  set pin_of([get_full_name $pin]) $pin
}
set entry {}
set tree(core) {}
set tree(fabric) {}
foreach {clock members} $wide {
  foreach name [dict keys $members] {
    if {[string match u_clock_entry.* $name]} {
      lappend entry $name
    } elseif {$clock eq "clk_wide"} {
      lappend tree(core) $name
    } elseif {$clock eq "clk_fab"} {
      lappend tree(fabric) $name
    }
  }
}
set entry [lsort -unique $entry]
set srams_on(core) [llength [lsearch -all -regexp $tree(core) {/[AB]_CLK$}]]
set srams_on(fabric) [llength [lsearch -all -regexp $tree(fabric) {/[AB]_CLK$}]]
note "core tree: [llength $tree(core)] sinks, $srams_on(core) of them SRAM clock pins"
note "fabric tree: [llength $tree(fabric)] sinks, $srams_on(fabric) of them SRAM clock pins"
note "left out: the clock entry's own synchronizer flops [join $entry {, }]"
note "left out: the lockup latches [join $latches {, }], which serve SHIFT alone"

# spare flops are sinks of the tree of their domain like every other flop
set spare_pins [array names pin_of spare_*]
set spare_on(core) [llength [lsearch -all -glob $tree(core) spare_*]]
set spare_on(fabric) [llength [lsearch -all -glob $tree(fabric) spare_*]]
note "spare flops: $spare_on(core) core-tree sinks, $spare_on(fabric) fabric-tree sinks, of [llength $spare_pins]"
if {$spare_on(core) + $spare_on(fabric) != [llength $spare_pins]} {
  lappend misses "[expr {[llength $spare_pins] - $spare_on(core) - $spare_on(fabric)}] spare flops are sinks of neither tree"
}
if {$srams_on(core) != 6 || $srams_on(fabric) != 2} {
  lappend misses "the trees reach $srams_on(core) core-side and $srams_on(fabric) fabric-side SRAM clock pins, not 6 and 2"
}
if {[llength $entry] == 0} {
  lappend misses "no synchronizer flop of the clock entry found"
}
set unclocked [expr {[llength $pins] - [llength $tree(core)] - [llength $tree(fabric)] - [llength $entry]}]
if {$unclocked != 0} {
  lappend misses "$unclocked edge-triggered clock pins lie on neither tree in WIDE"
}

# no clock net may have lost SPEF nodes
foreach name $twins {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[sta::is_clock $pin]} {
      lappend misses "clock net $name has lost SPEF nodes to the instance of its name"
      break
    }
  }
}

# figures of each tree in each mode and corner
set source(WIDE) {core clk_wide fabric clk_fab}
set source(PREC) {core clk_prec fabric clk_fab}
set source(SHIFT) {core scan_clk fabric scan_clk}
set report [open $build/clock_tree.rpt w]
puts $report [join $notes \n]
set header [format "%-6s %-5s %-7s %-9s %6s %9s %9s %9s %9s" mode corner tree clock sinks "min ns" "max ns" "mean ns" "skew ns"]
puts $report $header
say $header
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    set found [arrivals ${mode}_$corner [lmap name [concat $tree(core) $tree(fabric)] { set pin_of($name) }]]
    foreach {name clock} $source($mode) {
      if {![dict exists $found $clock]} {
        lappend misses "$mode $corner: $clock reaches no sink of the $name tree"
        continue
      }
      set reached [dict get $found $clock]
      set missing {}
      foreach pin $tree($name) {
        if {![dict exists $reached $pin]} {
          lappend missing $pin
        }
      }
      if {[llength $missing]} {
        lappend misses "$mode $corner: $clock misses [llength $missing] sinks of the $name tree, such as [lindex $missing 0]"
        continue
      }
      lassign [figures $reached $tree($name)] low high mean skew
      set result($mode,$corner,$name) [list $low $high $mean $skew]
      set line [format "%-6s %-5s %-7s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $mode $corner $name $clock \
        [llength $tree($name)] $low $high $mean $skew]
      puts $report $line
      say $line
    }
  }
}

# the specification's limits at the slow corner, in both functional modes
set insertion_limit 2.7
set skew_limit 0.6
set difference_limit 0.1
foreach name {core fabric} {
  foreach mode {WIDE PREC} {
    if {![info exists result($mode,slow,$name)]} {
      continue
    }
    lassign $result($mode,slow,$name) low high mean skew
    if {$high > $insertion_limit} {
      lappend misses [format "%s %s tree: insertion %.3f ns is over %.1f ns" $mode $name $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend misses [format "%s %s tree: skew %.3f ns is over %.1f ns" $mode $name $skew $skew_limit]
    }
  }
  foreach corner $corners {
    if {[info exists result(WIDE,$corner,$name)] && [info exists result(PREC,$corner,$name)]} {
      set difference [expr {[lindex $result(WIDE,$corner,$name) 2] - [lindex $result(PREC,$corner,$name) 2]}]
      set line [format "%s tree at %s: mean insertion WIDE minus PREC %.3f ns" $name $corner $difference]
      puts $report $line
      say $line
      if {$corner eq "slow" && abs($difference) > $difference_limit} {
        lappend misses [format "%s tree: WIDE and PREC mean insertion differ by %.3f ns, over %.1f ns" \
          $name $difference $difference_limit]
      }
    }
  }
}
if {![llength [array names result *,slow,core]]} {
  lappend misses "no figures of the core tree at the slow corner"
}

# the slowed copy of WIDE must miss a limit
if {$self_test} {
  set found [arrivals FAULT_slow [lmap name $tree(core) { set pin_of($name) }]]
  lassign [figures [dict get $found clk_wide] $tree(core)] low high mean skew
  set line [format "self-test: %s twenty times slower gives insertion %.3f ns and skew %.3f ns" \
    $slowed $high $skew]
  puts $report $line
  say $line
  if {$high <= $insertion_limit && $skew <= $skew_limit} {
    lappend misses "self-test: the slowed clock buffer went unnoticed"
  }
}

foreach miss $misses {
  puts $report "MISS $miss"
  say "MISS $miss"
}
close $report
say "report in $build/clock_tree.rpt after [expr {[clock seconds] - $start}] s"
if {[llength $misses]} {
  say "FAIL, [llength $misses] misses"
  exit 1
}
say "PASS"
exit 0
