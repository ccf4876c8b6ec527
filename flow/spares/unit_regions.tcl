# Units fenced along the data flow for the first global placement
#
# Each unit is its registers and every gate whose loads all lie in the unit and which reads no
# register outside it, so shared logic and the other units' input logic stay free between the
# fences. The syndrome units of channels 0 and 1 go under their SRAMs, those of channels 2 and 3
# on the west and east sides on the way to theirs, and the Chien array in the middle of the south
# half. The solver, which all five feed, then places itself between them under the channel pins.
# Fences for the solver and for correction as well left global routing over its reserve at their
# edges. post_global_place.tcl removes every fence again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc reads_outside_register {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && [is_register [$source getInst]]
          && ![dict exists $members [[$source getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc unit_members {block pattern} {
  set members [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [is_register $inst]} {
      dict set members [$inst getName] 1
      lappend queue $inst
    }
  }
  if {![llength $queue]} {
    utl::error FLP 971 "No register matches $pattern"
  }

  # Gates whose every load is a member, back from the registers
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver_term [$net getITerms] {
        if {![$driver_term isOutputSignal]} {
          continue
        }
        set driver [$driver_term getInst]
        set name [$driver getName]
        if {[dict exists $members $name] || [is_register $driver] || [[$driver getMaster] isBlock]
            || [string match sg13g2_*gcp* [[$driver getMaster] getName]]} {
          continue
        }
        set inside [expr {![reads_outside_register $driver $members]}]
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]]} {
            set inside 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
              break
            }
          }
        }
        if {$inside} {
          dict set members $name 1
          lappend queue $driver
        }
      }
    }
  }
  return [dict keys $members]
}

# Fence of one or more boxes, in microns
proc fence {block name pattern boxes} {
  set members [unit_members $block $pattern]
  set region [odb::dbRegion_create $block $name]
  set capacity 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
      [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
    set capacity [expr {$capacity + ($ux - $lx) * ($uy - $ly)}]
  }
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach member $members {
    set inst [$block findInst $member]
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "Fence %-12s %5d cells, %7.0f um2 in %7.0f um2 (%.0f %%)" $name [llength $members] \
    $area $capacity [expr {100.0 * $area / $capacity}]]
}

# Floorplan lines
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set halo 40.0

# Top of the middle band under the north SRAM halos, and the side columns
set band_uy [expr {$core_uy - $sram_height - $halo}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set column_lx [expr {$centre_x - 522.0}]
set column_ux [expr {$centre_x + 522.0}]

# A row of about 70 um under each north SRAM is left to its buffer's registers.
set north_ly [expr {$band_uy - 72.0}]

fence $block syndrome_0 {^g_channel\[0\]\.u_syndrome\.} \
  [list [list $core_lx 960.0 [expr {$column_lx - 20.0}] $north_ly]]
fence $block syndrome_1 {^g_channel\[1\]\.u_syndrome\.} \
  [list [list [expr {$column_ux + 20.0}] 960.0 $core_ux $north_ly]]
fence $block syndrome_2 {^g_channel\[2\]\.u_syndrome\.} \
  [list [list $core_lx 600.0 [expr {$column_lx - 40.0}] 940.0]]
fence $block syndrome_3 {^g_channel\[3\]\.u_syndrome\.} \
  [list [list [expr {$column_ux + 40.0}] 600.0 $core_ux 940.0]]

# The Chien array at about 26 %, well under the placement density, so its column trees spread.
# At 28 to 31 % its centre was over the global routing reserve in every trial.
fence $block chien_array {^u_chien\.} \
  [list [list [expr {$centre_x - 540.0}] 355.0 [expr {$centre_x + 540.0}] 900.0]]

# Correction between the array and the release unit in the south gap
fence $block correction {^u_correct\.} [list [list [expr {$centre_x - 400.0}] 254.0 [expr {$centre_x + 400.0}] 345.0]]

source [file join [file dirname [info script]] pin_registers.tcl]

# The clk clock gates at their hub slots, held through global placement
source [file join [file dirname [info script]] hub.tcl]
puts "Clock gates held at the hub: [llength [::place_hub_gates $block FIRM]]"

# The syndrome units' wake logic on the way from the channel pins to their gates at the hub
source [file join [file dirname [info script]] wake_terms.tcl]
