# Slots of the clk clock gates at the hub above the Chien array

# Gates of clk, in name order so that the slots repeat
proc ::hub_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        lappend gates $inst
      }
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates
}

# Side of the hub for each gate: the x of its SRAM for a buffer's gates, whose enables come from
# the SRAM's corner, and the core's centre for the rest, whose wake terms come from the pins, the
# solver and the register bank
proc ::hub_order {block gates} {
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set sram_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_channel\\?\[(\d)\\?\]} [$inst getName] -> channel]} {
      set box [$inst getBBox]
      dict set sram_x $channel [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set keyed {}
  foreach inst $gates {
    set x $centre
    if {[regexp {^g_channel\\?\[(\d)\\?\]\.u_buffer\.} [$inst getName] -> channel]} {
      set x [dict get $sram_x $channel]
    }
    lappend keyed [list $x [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Each gate to its slot: 24 columns 15.36 um apart and four rows, centred on the core's x centre
# at y = 915 um, on whole sites and rows, filled column by column from the west
proc ::place_hub_gates {block status} {
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.48]
  set row [ord::microns_to_dbu 3.78]
  set columns 24
  set pitch_x [ord::microns_to_dbu 15.36]
  set pitch_y [expr {2 * $row}]
  set hub_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set hub_y [ord::microns_to_dbu 915.0]
  set gates [::hub_order $block [::hub_gates $block]]
  set rows [expr {([llength $gates] + $columns - 1) / $columns}]
  set orients {}
  foreach core_row [$block getRows] {
    dict set orients [lindex [$core_row getOrigin] 1] [$core_row getOrient]
  }
  set index 0
  foreach inst $gates {
    set x [expr {$hub_x + ($index / $rows - $columns / 2) * $pitch_x}]
    set y [expr {$hub_y + ($index % $rows - $rows / 2) * $pitch_y}]
    set x [expr {[$core xMin] + $site * round(double($x - [$core xMin]) / $site)}]
    set y [expr {[$core yMin] + $row * round(double($y - [$core yMin]) / $row)}]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr index
  }
  return $gates
}
