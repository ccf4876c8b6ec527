# Clock roots at their pins, then release 1.x's repair on the built tree

# The tree builder puts the root buffer of each clock where its tree starts, so the port net ran
# 130 um into the core and the model lumped 0.036 pF into the clk pin. The root buffer is moved
# next to its pin like the other inputs' buffers, and the whole tree takes the extra wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 2.0]
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error CTS 951 "Clock $port drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set master [$root getMaster]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin] + $margin), [$core xMax] - $margin - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin] + $margin), [$core yMax] - $margin - [$master getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts "Clock root [$root getName] ([$master getName]) moved next to $port"
}

source [file join [file dirname [info script]] .. post_cts.tcl]
