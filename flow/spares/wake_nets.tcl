# Wake logic's nets apart from the units' own loads
#
# Many nets of the wake logic also reach far loads in a unit, such as a syndrome unit's byte
# transfer, which feeds its counters. Repair built one buffer tree for each such net and hung the
# wake logic's pins at its far end, out in the unit (2,487 um from ch1_tvalid to its gate in
# build 29 of runs/spares-floorplan.rst). Each such net is split here at its driver, ahead of
# repair. Sourced by post_global_place.tcl while the wake logic is still FIRM.

set block [ord::get_db_block]
set ::wake_orients {}
foreach core_row [$block getRows] {
  dict set ::wake_orients [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}

# Logic that timing-driven global placement rewired into a wake term joins the held logic,
# beside a held gate of the same term
source [file join [file dirname [info script]] hub.tcl]
source [file join [file dirname [info script]] wake_cones.tcl]
set row [ord::microns_to_dbu 3.78]
set hub_top [tcl::mathfunc::max {*}[lmap gate [::hub_gates $block] {lindex [$gate getLocation] 1}]]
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
  if {$anchor ne ""} {
    set orient [$anchor getOrient]
    lassign [$anchor getLocation] x y
  } else {
    lassign [$gate getLocation] x
    set y [expr {$hub_top + 2 * $row}]
    set orient [dict get $::wake_orients $y]
  }
  foreach inst $cone {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr joined
  }
}
puts "Wake logic joined after global placement: $joined gates"

proc ::wake_held {inst} {
  expr {[$inst getPlacementStatus] eq "FIRM" && [::wake_is_logic $inst]}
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
  lassign [$driver getAvgXY] placed x y
  if {!$placed} {
    lassign [[$driver getInst] getLocation] x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$wake_buffer getWidth])}]
  set x [expr {[$core xMin] + $site * round(double($x - [$core xMin]) / $site)}]
  set y [expr {[$core yMin] + $row * round(double($y - [$core yMin]) / $row)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row)}]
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
    if {[llength $held_loads] && [llength [$net getBTerms]]} {
      utl::error FLP 999 "Port net [$net getName] drives wake logic without a buffer"
    }
    continue
  }
  # An output port stays on the driver's net, which is then left to repair
  set port [llength [$net getBTerms]]
  if {$driver_held} {
    if {[llength $other_loads]} {
      ::wake_split $net $driver $other_loads
    }
    if {!$port} {
      lappend kept $net
    }
  } elseif {[llength $held_loads] && ([llength $other_loads] || $port)} {
    ::wake_split $net $driver $held_loads
    if {[llength $other_loads]} {
      ::wake_split $net $driver $other_loads
    }
    if {!$port} {
      lappend kept $net
    }
  }
}
foreach net $kept {
  $net setDoNotTouch 1
}
puts "Wake logic nets split at their drivers: [llength $::wake_buffers] buffers, $::wake_moved loads moved; [llength $kept] nets held as they are"
