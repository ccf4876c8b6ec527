# Registers at their SRAM and port pins, held there through global placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# Register behind or ahead of a pin's net, through buffers and inverters, if there is exactly one
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc pin_register {net direction} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "load" && [$iterm isInputSignal]} {
          if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
        if {$direction eq "driver" && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            lappend found $inst
          } elseif {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

# Place a register centred on x, in one of several rows counted away from an edge
proc place_near {inst x edge_y step rows index} {
  upvar core core row_height row_height
  set master [$inst getMaster]
  set width [$master getWidth]
  set y [expr {$step > 0 ? $edge_y + ($index % $rows) * $row_height : $edge_y - (1 + $index % $rows) * $row_height}]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# SRAM read registers along the macro's pin edge
# Each register that an SRAM output reads goes beside its pin, just beyond the halo, in four
# rows. Without this the correction unit pulled the read registers of buffer 0 up to 1 mm away
# from their pins. The write side stays free: with its registers held too, the rows under the
# south SRAMs overflowed global routing.
set halo [ord::microns_to_dbu 40.0]
set sram_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set register [pin_register $net load]
    if {$register eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $register]
  }
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x register
    if {$north} {
      place_near $register $x [expr {[$box yMin] - $halo}] -1 4 $index
    } else {
      place_near $register $x [expr {[$box yMax] + $halo}] 1 4 $index
    }
    incr index
    incr sram_registers
  }
}
puts "Read registers placed at their SRAM pins: $sram_registers"

# Output registers of the release and status streams along the south pins
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(rel|sts)_} [$bterm getName]]} {
    continue
  }
  set register [pin_register [$bterm getNet] driver]
  if {$register eq ""} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  dict set pins [$register getName] $x
}
set index 0
dict for {name x} $pins {
  place_near [$block findInst $name] $x [expr {[$core yMin] + 2 * $row_height}] 1 10 $index
  incr index
}
puts "Output registers placed at their pins: $index"

