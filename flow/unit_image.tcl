# Picture of the routed layout with each unit in its own colour

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# Units by instance path, one highlight group each
set units {
  syndrome {^g_channel\[(\d)\]\.u_syndrome\.}
  buffer   {^g_channel\[(\d)\]\.u_buffer\.}
  solver   {^u_solver\.}
  chien    {^u_chien\.}
  correct  {^u_correct\.}
  release  {^u_release\.}
  regs     {^(?:u_regs|u_cdc_config|u_cdc_event|u_core_reset|u_fabric_reset)\.}
}
set groups {syndrome 2 buffer 7 solver 4 chien 0 correct 3 release 5 regs 6 clock 1}

# The GUI draws highlight groups 0 to 7 in these colours.
set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set titles {
  syndrome "syndrome units"
  buffer "buffers and SRAMs"
  solver "solver"
  chien "Chien array"
  correct "correction"
  release "release"
  regs "registers and crossings"
  clock "clock tree"
}
set gate_cell sg13g2_slgcp_1

# Clock gates and spare groups have no colour left, so they get markers.
set markers {
  gates  {"\u25c6" #ff8000 "clock gates"}
  spares {"\u25b2" #ffffff "spares"}
}

proc clock_driver {inst} {
  if {![regexp {^sg13g2_(?:buf|inv)_} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Named instances, clock tree and spares
# Synthesis keeps the path only in register, clock gate and macro names. Clock tree cells and
# spares keep their own class, so the spreading below never gives them a unit.
set queue {}
set classes {clock 0 spares 0}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} {
    set unit_of($inst) spares
    dict incr classes spares
    continue
  }
  if {[clock_driver $inst]} {
    set unit_of($inst) clock
    dict incr classes clock
    continue
  }
  foreach {unit pattern} $units {
    if {[regexp $pattern $name -> channel]} {
      set unit_of($inst) [list $unit $channel]
      lappend queue $inst
      break
    }
  }
}
if {![llength $queue]} {
  utl::error GUI 901 "No instance matches a unit"
}
set named [llength $queue]
set classed [expr {[dict get $classes clock] + [dict get $classes spares]}]

# Logic takes the unit of the register that it feeds, then of the register that feeds it
proc spread {queue direction} {
  upvar unit_of unit_of
  set done {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
      if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $done $net]} {
        continue
      }
      dict set done $net 1
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[info exists unit_of($next)] || [[$next getMaster] getType] ne "CORE"} {
          continue
        }
        if {$direction eq "back" ? [$other isOutputSignal] : [$other isInputSignal]} {
          set unit_of($next) $unit_of($inst)
          lappend queue $next
        }
      }
    }
  }
  return $queue
}
set queue [spread $queue back]
set queue [spread $queue forward]

# Cells still left, mostly tie cells on ports, take the unit of their first load, else of the
# nearest cell with a unit.
set bin 50.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $queue {
  lassign [$inst getLocation] x y
  lappend binned([expr {int($x / $dbu / $bin)}],[expr {int($y / $dbu / $bin)}]) $inst
}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists unit_of($inst)] || [$master getType] ne "CORE" ||
      [$master getName] eq $gate_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [info exists unit_of([$other getInst])] &&
          [lindex $unit_of([$other getInst]) 0] ni {clock spares}} {
        set unit_of($inst) $unit_of([$other getInst])
        break
      }
    }
    break
  }
  if {![info exists unit_of($inst)]} {
    lappend strays $inst
  }
}
set placed_by_neighbour 0
foreach inst $strays {
  lassign [$inst getLocation] x y
  set column [expr {int($x / $dbu / $bin)}]
  set row [expr {int($y / $dbu / $bin)}]
  set nearest {}
  for {set ring 0} {$ring < 100 && $nearest eq ""} {incr ring} {
    set best 0
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists binned($i,$j)]} {
          continue
        }
        foreach other $binned($i,$j) {
          lassign [$other getLocation] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
          }
        }
      }
    }
  }
  if {$nearest ne ""} {
    set unit_of($inst) $unit_of($nearest)
    incr placed_by_neighbour
  }
}

# Highlights and label positions
set gates 0
set unplaced 0
set sum {}
set marked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $gate_cell} {
    set box [$inst getBBox]
    dict lappend marked gates [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    incr gates
    continue
  }
  if {![info exists unit_of($inst)]} {
    if {[$master getType] eq "CORE"} {
      incr unplaced
    }
    continue
  }
  lassign $unit_of($inst) unit channel
  if {$unit eq "spares"} {
    regexp {^(spare_[^_]+_[^_]+)_} [$inst getName] -> spare_group
    dict lappend spare_boxes $spare_group [$inst getBBox]
    continue
  }
  gui::highlight_inst [$inst getName] [dict get $groups $unit]
  if {$unit eq "clock"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set key [string trim "$unit $channel"]
  foreach {axis value} [list x [expr {([$box xMin] + [$box xMax]) / 2.0}] y [expr {([$box yMin] + [$box yMax]) / 2.0}]] {
    dict set sum $key $axis [expr {([dict exists $sum $key $axis] ? [dict get $sum $key $axis] : 0) + $area * $value}]
  }
  dict set sum $key area [expr {([dict exists $sum $key area] ? [dict get $sum $key area] : 0) + $area}]
}
puts "Units: $named named instances, [expr {[array size unit_of] - $classed}] with a unit\
  ($placed_by_neighbour by their nearest neighbour), $gates clock gates,\
  [dict get $classes clock] clock tree cells, [dict get $classes spares] spare cells,\
  $unplaced logic cells without one"

# Unit names at their centres of area
set labels {
  syndrome "syndrome %s" buffer "buffer %s" solver "solver" chien "Chien" correct "correction"
  release "release" regs "registers"
}
dict for {key values} $sum {
  lassign $key unit channel
  set x [expr {[dict get $values x] / [dict get $values area] / $dbu}]
  set y [expr {[dict get $values y] / [dict get $values area] / $dbu}]
  puts [format "Unit %-10s %9.0f um2 of cells, centre at (%.0f %.0f)" [join $key ""] \
    [expr {[dict get $values area] / $dbu / $dbu}] $x $y]
  gui::add_label $x $y [format [dict get $labels $unit] $channel] "center" white 16
}

# Markers on each clock gate and at the centre of each spare group
dict for {spare_group boxes} [expr {[info exists spare_boxes] ? $spare_boxes : {}}] {
  set x 0.0
  set y 0.0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict lappend marked spares [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}
dict for {class places} $marked {
  lassign [dict get $markers $class] mark colour
  foreach place $places {
    lassign $place x y
    gui::add_label [expr {$x / $dbu}] [expr {$y / $dbu}] $mark "center" $colour 8
  }
}

# Legend to the right of the die
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set legend_x [expr {$die_ux + 40.0}]
set line 0
set legend {}
foreach {unit group} $groups {
  if {$unit eq "clock" && ![dict get $classes clock]} {
    continue
  }
  lappend legend [list "\u25a0" [lindex $group_colours $group] [dict get $titles $unit]]
}
foreach class [dict keys $markers] {
  if {[dict exists $marked $class]} {
    lappend legend [dict get $markers $class]
  }
}
foreach entry $legend {
  lassign $entry mark colour title
  set y [expr {$die_uy - 60.0 - 70.0 * $line}]
  gui::add_label $legend_x $y $mark "left center" $colour 28
  gui::add_label [expr {$legend_x + 70.0}] $y $title "left center" white 16
  incr line
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area [list 0 0 [expr {$die_ux + 660.0}] $die_uy] -width 1300 $::env(FLOW_IMAGE)
