# Wake logic of the unit gates beside their slots at the hub
#
# A wake term's logic also reads its unit's own flops, so left free it placed in the unit, and
# the term ran from its source out to the unit and back to the hub (up to 3 mm in build 27 of
# runs/spares-floorplan.rst). Every gate on a path from a start outside the unit to a hub gate's
# enable is held in a block of rows north of its gate's hub column through global placement.
# post_global_place.tcl releases it after splitting its nets (wake_nets.tcl).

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
