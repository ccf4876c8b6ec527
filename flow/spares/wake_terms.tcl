# Wake logic of the unit gates beside their slots at the hub
#
# A unit gate's enable is its unit's busy flop or a wake term from ports and other units' flops
# (the specification, "Clock gating and idle power"). The gates of a wake term also read the unit's own
# flops (counters, state), so global placement put them in the unit, and the wake term ran from
# its source out to the unit and back to the hub: 1.9 to 2.5 mm of wire from the channel pins in
# the first hand-off layout, and up to 2.9 mm from the register bank. Every gate on a path from a
# start outside the unit (a port, or another unit's flop or macro) to a hub gate's enable is held
# here in a small block on the north side of its gate's hub column, through global placement, so
# that each wake term runs about straight from its source to the hub. The unit's own inputs to
# that logic come from its flops and have most of a cycle. post_global_place.tcl releases the
# gates again.

set block [ord::get_db_block]
source [file join [file dirname [info script]] wake_cones.tcl]

set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.48]
set row [ord::microns_to_dbu 3.78]
set column [ord::microns_to_dbu 15.36]
set orients {}
foreach core_row [$block getRows] {
  dict set orients [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}

# The hub's top row, and each gate's wake logic
set gates [::hub_gates $block]
set hub_top [tcl::mathfunc::max {*}[lmap gate $gates {lindex [$gate getLocation] 1}]]
set cones [::wake_cones $block]
set held 0

# Each column's cones in rows upward from two rows above the hub, packed within the column's
# width from its gate's x
set next_row [dict create]
foreach entry $cones {
  lassign $entry gate cone
  lassign [$gate getLocation] gate_x gate_y
  if {[$gate getGroup] ne "NULL"} {
    utl::error FLP 995 "Clock gate [$gate getName] lies in a fence"
  }
  set y [expr {[dict exists $next_row $gate_x] ? [dict get $next_row $gate_x] : $hub_top + 2 * $row}]
  set x $gate_x
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cone] {
    if {[$inst getGroup] ne "NULL"} {
      utl::error FLP 996 "[$inst getName] of the wake logic of [$gate getName] lies in a fence"
    }
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $gate_x + $column && $x > $gate_x} {
      set x $gate_x
      set y [expr {$y + $row}]
    }
    if {$y + $row > [$core yMax]} {
      utl::error FLP 997 "No room for the wake logic of [$gate getName]"
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $site * (($width + $site - 1) / $site)}]
    incr held
  }
  dict set next_row $gate_x [expr {$y + $row}]
  puts [format "Wake logic of %s: %d gates" [string map {\\ {}} [$gate getName]] [llength $cone]]
}
puts "Wake logic held beside the hub: $held gates of [llength $cones] clock gates"
