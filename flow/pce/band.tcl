# West band membership
#
# The capture and range-control flops sit in the west band beside their pins.
# The cells that serve them alone, whose every load is in the band or a west
# port, must sit there too: the enable muxes in front of the capture flops,
# the gates and buffers on their controls and the buffers on the west ports.
# Left outside, the placer puts them east of the band, and every sample bit
# then crosses the band's edge three times, at the mouth of the channel
# between the two delay-line SRAMs.

# the band's group, which the floorplan makes
proc band_group {} {
  set group [[block] findGroup west_band]
  if {$group eq "NULL"} {
    error "band: the floorplan made no west_band group"
  }
  return $group
}

# a set of instance names, as a dict with empty values
proc band_members {group} {
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] {}
  }
  return $members
}

# Whether every load of an instance's outputs is a band member or a west port.
proc band_serves_alone {inst members west_ports} {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {![dict exists $members [[$load getInst] getName]]} {
        return 0
      }
      incr loads
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ni $west_ports} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# add, until none is left, every movable combinational cell that serves the band alone
proc band_absorb {west_ports} {
  set group [band_group]
  set members [band_members $group]
  set candidates {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential] && [$inst getGroup] eq "NULL"
        && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend candidates $inst
    }
  }
  set added 0
  set growing 1
  while {$growing} {
    set growing 0
    set rest {}
    foreach inst $candidates {
      if {[band_serves_alone $inst $members $west_ports]} {
        $group addInst $inst
        dict set members [$inst getName] {}
        incr added
        set growing 1
      } else {
        lappend rest $inst
      }
    }
    set candidates $rest
  }
  return $added
}
