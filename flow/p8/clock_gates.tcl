# Clock gates beside their registers

# Each gate goes to the centre of its loads, so its gated branch stays short and the free tree
# runs to the gates instead. Release 1.0 kept the gates in a cluster at the clock port, and its
# worst setup paths crossed the die from the channel pins to it. The gates are held where they
# are once legal, or the tree builder moves them to suit its own tree.

set block [ord::get_db_block]
set moves {}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }

  # Centre of the loads
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$gated_net getITerms] {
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
    continue
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
  $inst setPlacementStatus PLACED
  lappend gates $inst
  lappend moves [list [$inst getName] $loads $old_x $old_y]
}

detailed_placement
foreach inst $gates {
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
puts "Clock gates placed with their loads: [llength $moves]"
