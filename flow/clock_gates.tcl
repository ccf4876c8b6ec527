# Clock gates by the clock root

# Every gate hangs straight off the clock port net, so it is already at the top level of the
# tree. Idle power is mostly the part of the tree that no gate stops, so we keep that part
# short: each register gate is placed in a cluster beside its clock port, and only the gated
# branches cross the die. The enables lose that distance instead, and they have most of a
# cycle. The SRAMs' gates join the cluster too, and the tree builder still clocks the SRAMs
# about 1.2 ns ahead of the registers, from their Liberty's insertion delay.

set block [ord::get_db_block]
set core [$block getCoreArea]

# Cluster slots beside each clock port, loose enough that the gated branches can leave it
set slot_pitch_x [ord::microns_to_dbu 60.0]
set slot_pitch_y [ord::microns_to_dbu 30.24]
set slot_columns 8
set slots [dict create]

set moves {}
set cluster {}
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
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set load [$iterm getInst]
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

  set root_net [[$inst findITerm CLK] getNet]
  set port ""
  if {$root_net ne "NULL"} {
    foreach bterm [$root_net getBTerms] {
      set port $bterm
    }
  }
  if {$port ne ""} {
    lassign [$port getFirstPinLocation] found port_x port_y
    set slot [expr {[dict exists $slots $port_y] ? [dict get $slots $port_y] : 0}]
    dict set slots $port_y [expr {$slot + 1}]
    set column [expr {$slot % $slot_columns}]
    set row [expr {$slot / $slot_columns}]
    set side [expr {$row % 2 ? -1 : 1}]
    set target_x [expr {[$core xMin] + [ord::microns_to_dbu 40.0] + $column * $slot_pitch_x}]
    set target_y [expr {$port_y + $side * (($row + 1) / 2) * $slot_pitch_y}]
  } else {
    set target_x [expr {round($sum_x / $loads)}]
    set target_y [expr {round($sum_y / $loads)}]
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {int($target_x)}] [expr {int($target_y)}]
  $inst setPlacementStatus PLACED
  lappend cluster $inst
  lappend moves [list [$inst getName] $loads $old_x $old_y]
}

# Legal rows for the moved gates
# The tree builder moves gates to suit its own tree unless they are fixed, so the gates are
# held in their cluster once legal.
detailed_placement
foreach inst $cluster {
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
puts "Clock gates moved: [llength $moves]"
