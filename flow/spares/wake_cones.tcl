# Wake logic of the clk unit gates, found by query
#
# The wake logic of a gate is every gate on a path from a start outside the gate's unit (a port,
# or another unit's flop or macro) to its enable. Sourced by wake_terms.tcl before global
# placement and by post_global_place.tcl after it, since timing-driven placement rewires some
# of that logic.

# Flops, latches, clock gates, ties and macros end a cone, and so does an input port's buffer,
# which stays at its pin
proc ::wake_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(?:s?df|dl[lh]|slgcp|lgcp|tie)} [$master getName]]} {
    return 0
  }
  if {[regexp {^sg13g2_(?:buf|inv)_} [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Unit of a name: the channel unit for g_channel[N].u_x., else the first component
proc ::wake_unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_channel\[\d\]\.[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return [lindex [split $name .] 0]
}

# Whether a net carries a path from a start outside the unit. Each gate on such a path goes
# into the cone.
proc ::wake_reach {net unit} {
  upvar #0 ::wake_memo memo ::wake_found found
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set key [$net getName]
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set memo($key) 0
  set reach 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set reach 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[::wake_is_logic $inst]} {
      set through 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [::wake_reach [$input getNet] $unit]} {
          set through 1
        }
      }
      if {$through} {
        dict set found [$inst getName] $inst
        set reach 1
      }
    } elseif {![string match sg13g2_tie* [[$inst getMaster] getName]]
              && [::wake_unit [$inst getName]] ne $unit} {
      set reach 1
    }
  }
  set memo($key) $reach
  return $reach
}

proc ::wake_cone {gate} {
  array unset ::wake_memo
  set ::wake_found [dict create]
  ::wake_reach [[$gate findITerm GATE] getNet] [::wake_unit [$gate getName]]
  dict values $::wake_found
}

# Each hub gate with its wake logic, every gate of it once, in hub order
proc ::wake_cones {block} {
  set held [dict create]
  set cones {}
  foreach gate [::hub_order $block [::hub_gates $block]] {
    set cone {}
    foreach inst [::wake_cone $gate] {
      if {![dict exists $held [$inst getName]]} {
        dict set held [$inst getName] 1
        lappend cone $inst
      }
    }
    if {[llength $cone]} {
      lappend cones [list $gate $cone]
    }
  }
  return $cones
}
