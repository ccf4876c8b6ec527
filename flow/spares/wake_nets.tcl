# Wake logic's nets apart from the units' own loads
#
# wake_terms.tcl held the wake logic beside the hub through global placement. Many of its nets
# also reach far loads in a unit: the byte transfer of a syndrome unit feeds its counters and
# data registers, and a register of another unit feeds its own logic. Repair then built one
# buffer tree for each such net and hung the wake logic's pins at the far end of it, so a
# channel's wake term ran out to its unit and back again (2,487 um from ch1_tvalid in the first
# routed trial). Each net between wake logic and other cells is split here at its driver, ahead
# of repair, by a buffer beside the driver: it takes the other loads where the wake logic drives
# the net, and the wake logic's loads where another cell does. Repair then buffers each part on
# its own. Sourced by post_global_place.tcl while the wake logic is still FIRM.

set block [ord::get_db_block]
set ::wake_orients {}
foreach core_row [$block getRows] {
  dict set ::wake_orients [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}

# Logic that timing-driven global placement rewired into a wake term joins the held logic,
# beside a held gate of the same term
source [file join [file dirname [info script]] hub.tcl]
source [file join [file dirname [info script]] wake_cones.tcl]
set joined 0
foreach entry [::wake_cones $block] {
  lassign $entry gate cone
  set anchor ""
  foreach inst $cone {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      set anchor $inst
      break
    }
  }
  foreach inst $cone {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set place [expr {$anchor eq "" ? $gate : $anchor}]
    $inst setOrient [$place getOrient]
    $inst setLocation {*}[$place getLocation]
    $inst setPlacementStatus FIRM
    incr joined
  }
}
puts "Wake logic joined after global placement: $joined gates"

proc ::wake_held {inst} {
  set master [$inst getMaster]
  expr {[$inst getPlacementStatus] eq "FIRM" && ![$master isBlock]
        && ![regexp {^sg13g2_(?:s?df|dl|slgcp|lgcp|tie)} [$master getName]]}
}

set held [dict create]
set nets [dict create]
foreach inst [$block getInsts] {
  if {![::wake_held $inst]} {
    continue
  }
  dict set held [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
if {![dict size $held]} {
  utl::error FLP 998 "No wake logic is held; wake_terms.tcl must run in the first placement"
}

# A buffer beside the driver that takes the given loads off the net
# Hook scripts run inside a procedure, so the counters and row orientations are global.
proc ::wake_split {net driver loads} {
  set block [ord::get_db_block]
  set wake_buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.48]
  set row [ord::microns_to_dbu 3.78]
  set index [llength $::wake_buffers]
  set buffer [odb::dbInst_create $block $wake_buffer wake_split_$index]
  lappend ::wake_buffers $buffer
  set part [odb::dbNet_create $block wake_split_net_$index]
  $part setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $part
  foreach load $loads {
    $load disconnect
    $load connect $part
  }
  lassign [[$driver getInst] getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$wake_buffer getWidth])}]
  set x [expr {[$core xMin] + $site * round(double($x - [$core xMin]) / $site)}]
  set y [expr {[$core yMin] + $row * round(double($y - [$core yMin]) / $row)}]
  if {[dict exists $::wake_orients $y]} {
    $buffer setOrient [dict get $::wake_orients $y]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::wake_moved [llength $loads]
}

# Where the wake logic drives the net, one buffer takes the other loads. Where another cell
# drives it, two buffers take the wake logic's loads and the other loads apart. The net left at
# the driver is then held as it is: repair_timing rebuffered such nets as one tree and put the
# wake logic behind it again, and with the net held it can only size the buffers.
set ::wake_buffers {}
set ::wake_moved 0
set kept {}
dict for {name net} $nets {
  set driver ""
  set driver_held 0
  set held_loads {}
  set other_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_held [dict exists $held [$inst getName]]
    } elseif {[$iterm isInputSignal]} {
      if {[dict exists $held [$inst getName]]} {
        lappend held_loads $iterm
      } else {
        lappend other_loads $iterm
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  if {$driver_held} {
    if {[llength $other_loads]} {
      ::wake_split $net $driver $other_loads
    }
    lappend kept $net
  } elseif {[llength $held_loads] && [llength $other_loads]} {
    ::wake_split $net $driver $held_loads
    ::wake_split $net $driver $other_loads
    lappend kept $net
  }
}
foreach net $kept {
  $net setDoNotTouch 1
}
puts "Wake logic nets split at their drivers: [llength $::wake_buffers] buffers, $::wake_moved loads moved; [llength $kept] nets held as they are"
