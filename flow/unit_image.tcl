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
set groups {syndrome 2 buffer 7 solver 4 chien 0 correct 3 release 5 regs 6 gates 1}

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
  gates "clock gates"
}
set gate_cell sg13g2_slgcp_1

# Named instances
# Synthesis keeps the path only in register, clock gate and macro names.
set queue {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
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

# Highlights and label positions
set gates 0
set unplaced 0
set sum {}
set gate_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $gate_cell} {
    gui::highlight_inst [$inst getName] [dict get $groups gates]
    lappend gate_boxes [$inst getBBox]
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
  gui::highlight_inst [$inst getName] [dict get $groups $unit]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set key [string trim "$unit $channel"]
  foreach {axis value} [list x [expr {([$box xMin] + [$box xMax]) / 2.0}] y [expr {([$box yMin] + [$box yMax]) / 2.0}]] {
    dict set sum $key $axis [expr {([dict exists $sum $key $axis] ? [dict get $sum $key $axis] : 0) + $area * $value}]
  }
  dict set sum $key area [expr {([dict exists $sum $key area] ? [dict get $sum $key area] : 0) + $area}]
}
puts "Units: $named named instances, [array size unit_of] with a unit, $gates clock gates, $unplaced logic cells without one"

# Unit names at their centres of area
set labels {
  syndrome "syndrome %s" buffer "buffer %s" solver "solver" chien "Chien" correct "correction"
  release "release" regs "registers"
}
set dbu [$block getDbUnitsPerMicron]
dict for {key values} $sum {
  lassign $key unit channel
  set x [expr {[dict get $values x] / [dict get $values area] / $dbu}]
  set y [expr {[dict get $values y] / [dict get $values area] / $dbu}]
  puts [format "Unit %-10s %9.0f um2 of cells, centre at (%.0f %.0f)" [join $key ""] \
    [expr {[dict get $values area] / $dbu / $dbu}] $x $y]
  gui::add_label $x $y [format [dict get $labels $unit] $channel] "center" white 16
}

# A gate is a few microns wide, so each also gets a marker.
set gate_colour [lindex $group_colours [dict get $groups gates]]
foreach box $gate_boxes {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::add_label $x $y "\u25c6" "center" $gate_colour 8
}

# Legend to the right of the die
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set legend_x [expr {$die_ux + 40.0}]
set line 0
foreach {unit group} $groups {
  set y [expr {$die_uy - 60.0 - 70.0 * $line}]
  set mark [expr {$unit eq "gates" ? "\u25c6" : "\u25a0"}]
  gui::add_label $legend_x $y $mark "left center" [lindex $group_colours $group] 28
  gui::add_label [expr {$legend_x + 70.0}] $y [dict get $titles $unit] "left center" white 16
  incr line
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area [list 0 0 [expr {$die_ux + 660.0}] $die_uy] -width 1300 $::env(FLOW_IMAGE)
