# Clock gates of clk at one hub above the Chien array
#
# The free part of the tree is what runs while the block is idle. With every clk gate in one
# cluster, that part is a single trunk from the clk pin to the hub, and only the gated branches
# spread over the die. unit_regions.tcl holds the gates at their slots through the first
# placement, so their enable logic is placed on the way to the hub. The gates of hclk stay at the
# centre of their loads beside the register bank. The gates are held once legal, or the tree
# builder moves them to suit its own tree.

set block [ord::get_db_block]
source [file join [file dirname [info script]] hub.tcl]

proc load_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads == 0} {
    return ""
  }
  return [list [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}] $loads]
}

# The hub gates back to their slots, where the first placement held them, and the hclk gates
# to the centre of their loads
set moves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lassign [$inst getLocation] x y
    dict set start [$inst getName] [list $x $y]
  }
}
set hub_gates [::place_hub_gates $block PLACED]
set other_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ni $hub_gates
      && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend other_gates $inst
  }
}
foreach inst $hub_gates {
  lassign [dict get $start [$inst getName]] old_x old_y
  lappend moves [list [$inst getName] [lindex [load_centre $inst] 2] $old_x $old_y]
}
foreach inst $other_gates {
  set centre [load_centre $inst]
  if {$centre eq ""} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [lindex $centre 0] [lindex $centre 1]
  $inst setPlacementStatus PLACED
  lappend moves [list [$inst getName] [lindex $centre 2] $old_x $old_y]
}

detailed_placement
foreach inst [concat $hub_gates $other_gates] {
  $inst setPlacementStatus FIRM
}

set report [open $::env(REPORTS_DIR)/4_clock_gates.rpt w]
puts $report [format "%-56s %5s %20s %20s %8s" gate loads "placed at" "moved to" "um"]
foreach move $moves {
  lassign $move name loads old_x old_y
  lassign [[$block findInst $name] getLocation] new_x new_y
  puts $report [format "%-56s %5d %9.1f %9.1f  %9.1f %9.1f %8.1f" $name $loads \
    [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
    [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y] \
    [ord::dbu_to_microns [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]]
}
close $report
puts "Clock gates: [llength $hub_gates] at the hub, [llength $other_gates] with their loads"
