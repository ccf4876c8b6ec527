# Spare cells for metal-only changes
#
# A group of spares sits on every point of a 200 um grid that falls in the standard-cell area,
# so any cell of the core logic has a group within about 200 um. Gate inputs are tied low by the
# group's own tie cells, at most seven pins a tie, and outputs are left open. The two scan flops
# of a group are clocked by the unit gate of the nearest gated registers, so that a change that
# uses one finds its clock already built. Their data, scan and scan enable inputs are tied low
# and their reset high, and they stay off the scan chains.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 200.0]
set tie_loads 7

set gate_mix {
  inv_1 sg13g2_inv_1 inv_2 sg13g2_inv_1
  nand_1 sg13g2_nand2_1 nand_2 sg13g2_nand2_1
  nor_1 sg13g2_nor2_1 nor_2 sg13g2_nor2_1
  xor sg13g2_xor2_1 xnor sg13g2_xnor2_1
  aoi sg13g2_a22oi_1 mux sg13g2_mux2_1 buf sg13g2_buf_2
}
set flop_mix {flop_1 flop_2}
set flop_master sg13g2_sdfrbpq_1

# Macros and their halos hold no group
set keep_outs {}
set halo [ord::microns_to_dbu 40.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [expr {[$box yMax] + $halo}]]
  }
}

# Gated registers and their unit gates of clk, for the spare flops' clock
# The flops stay in the clk domain of the core chains, so a used one can join a chain.
source [file join [file dirname [info script]] hub.tcl]
set gated {}
foreach inst [::hub_gates $block] {
  if {![string match *u_unit_gate* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend gated [list $x $y $net]
    }
  }
}
if {![llength $gated]} {
  utl::error FLP 991 "No register behind a unit clock gate"
}

proc nearest_clock {x y} {
  upvar gated gated
  set best ""
  set best_distance 0
  foreach entry $gated {
    lassign $entry gx gy net
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc new_net {block name} {
  odb::dbNet_create $block $name
}

# Next free input on the group's low ties, with a new tie cell every few pins
proc tie_low {inst pin} {
  upvar block block db db prefix prefix x x y y tie_nets tie_nets tie_count tie_count tie_loads tie_loads
  if {$tie_count % $tie_loads == 0} {
    set index [expr {$tie_count / $tie_loads}]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$index]
    set net [new_net $block ${prefix}_low_$index]
    [$tie findITerm L_LO] connect $net
    $tie setLocation [expr {$x + $index * [ord::microns_to_dbu 6.0]}] [expr {$y - [ord::microns_to_dbu 7.56]}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend tie_nets $net
  }
  [$inst findITerm $pin] connect [lindex $tie_nets end]
  incr tie_count
}

set groups 0
set cells 0
for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
  for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    set blocked 0
    foreach box $keep_outs {
      lassign $box lx ly ux uy
      if {$gx >= $lx && $gx <= $ux && $gy >= $ly && $gy <= $uy} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set prefix [format "spare_%d_%d" [expr {($gx - [$core xMin]) / $pitch}] [expr {($gy - [$core yMin]) / $pitch}]]
    set x $gx
    set y $gy
    set tie_nets {}
    set tie_count 0

    # Gates in a row, each with its inputs tied low
    set offset 0
    foreach {kind master_name} $gate_mix {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          tie_low $inst [$mterm getName]
        }
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr offset [$master getWidth]
      incr cells
    }

    # Flops on the row above, on the clock of the nearest unit gate
    set master [$db findMaster $flop_master]
    set clock [nearest_clock $x $y]
    set high ""
    set offset 0
    foreach kind $flop_mix {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach pin {D SCD SCE} {
        tie_low $inst $pin
      }
      if {$high eq ""} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
        set high [new_net $block ${prefix}_high]
        [$tie findITerm L_HI] connect $high
        $tie setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] [expr {$y + [ord::microns_to_dbu 3.78]}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        incr cells
      }
      [$inst findITerm RESET_B] connect $high
      [$inst findITerm CLK] connect $clock
      $inst setLocation [expr {$x + $offset}] [expr {$y + [ord::microns_to_dbu 3.78]}]
      $inst setPlacementStatus PLACED
      incr offset [$master getWidth]
      incr cells
    }
    foreach net [concat $tie_nets [list $high]] {
      $net setDoNotTouch 1
    }
    incr cells [llength $tie_nets]
    incr groups
  }
}
# Supply pins of the new cells, which the floorplan's global connection did not see
global_connect

puts "Spare cells: $groups groups, $cells cells"
if {$groups != 64 || $cells != 18 * $groups} {
  utl::error FLP 992 "Expected 64 spare groups of 18 cells, made $groups groups and $cells cells"
}
