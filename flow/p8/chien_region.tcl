# Chien array fenced at the centre for global placement

# The array is the u_chien registers and every gate whose loads all lie inside the array and
# which reads no register outside it, so the scaling, the coefficient loop and the eight
# column trees place as one block, in a rectangle of the core's ratio at its centre. port_buffers.tcl removes the fence again after
# global placement, so that repair buffers can go anywhere.
#
# At 55 % the centre of the array, where the 255 coefficient bits fan out to the eight
# columns, overflowed global routing by 221 tracks. The fence is sized for 30 %, under the
# placement density, so the array spreads evenly over it.

set block [ord::get_db_block]
set density 0.30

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

# Registers of the array
set members [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[string match u_chien.* [$inst getName]] && [is_register $inst]} {
    dict set members [$inst getName] 1
    lappend queue $inst
  }
}
set registers [llength $queue]
if {$registers == 0} {
  utl::error FLP 951 "No register of u_chien found"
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
      # The solver's queue select feeds only the array's scaling, but it belongs to the solver:
      # inside the fence it would pull both queue entries, 510 wires, into the array.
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

# Fence of the members' area at the target density, centred in the core
set area 0.0
foreach name [dict keys $members] {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
set height [expr {sqrt($area / $density / $aspect)}]
set width [expr {$aspect * $height}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set lx [expr {$center_x - [ord::microns_to_dbu [expr {$width / 2}]]}]
set ux [expr {$center_x + [ord::microns_to_dbu [expr {$width / 2}]]}]
set ly [expr {$center_y - [ord::microns_to_dbu [expr {$height / 2}]]}]
set uy [expr {$center_y + [ord::microns_to_dbu [expr {$height / 2}]]}]

set region [odb::dbRegion_create $block chien_array]
odb::dbBox_create $region $lx $ly $ux $uy
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region chien_array]
foreach name [dict keys $members] {
  $group addInst [$block findInst $name]
}
puts [format "Chien fence: %d registers, %d cells, %.0f um2 of cells in %.1f x %.1f um at (%.1f %.1f)" \
  $registers [dict size $members] $area $width $height \
  [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]]
