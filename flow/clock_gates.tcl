# Clock gates at the centre of their registers

# Every gate hangs straight off the clock port net, so it is already at the top level of the
# tree. The placer leaves a gate near the logic that makes its enable, often 100 to 600 um
# from the registers it clocks, and the gated branch would then carry that distance as
# buffered wire. We move each gate to the centroid of its registers, and an SRAM's gate to
# the SRAM's clock pin. The free tree reaches the control flops of every unit anyway, so a
# gate there adds only a short stub to the idle clock, while the gated branch stays short.
# The enable loses that distance instead, and it has the whole cycle.

set block [ord::get_db_block]

set moves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }

  # Loads of the gated clock
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set macro_pin ""
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set macro_pin $iterm
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$load getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }

  if {$macro_pin ne ""} {
    lassign [$macro_pin getAvgXY] found target_x target_y
  } else {
    set target_x [expr {round($sum_x / $loads)}]
    set target_y [expr {round($sum_y / $loads)}]
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {int($target_x)}] [expr {int($target_y)}]
  $inst setPlacementStatus PLACED
  lappend moves [list [$inst getName] $loads $old_x $old_y]
}

# Legal rows for the moved gates
detailed_placement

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
puts "Clock gates moved to their loads: [llength $moves]"
