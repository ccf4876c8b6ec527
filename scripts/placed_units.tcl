# Placed cells by unit, with the unit rule of flow/unit_image.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(UNITS_DEF)
set block [ord::get_db_block]

# Named instances by path
# Synthesis keeps the path only in register, clock gate and macro names, and the layout names
# tie cells after their loads. Each top-level instance is a unit.
set unit_names {solver chien correct release regs cdc_config cdc_event core_reset fabric_reset}
set unit_pattern [format {^(g_channel\[\d\]\.u_(?:syndrome|buffer)|u_(?:%s))\.} [join $unit_names |]]
set register_pattern {^sg13g2_s?df}
set gate_cell sg13g2_slgcp_1
set queue {}
set strays {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $unit_pattern $name -> unit]} {
    set unit_of($inst) $unit
    lappend queue $inst
  } elseif {[regexp $register_pattern [[$inst getMaster] getName]]} {
    lappend strays $name
  }
}
if {![llength $queue]} {
  utl::error FLW 981 "No instance matches a unit"
}
if {[llength $strays]} {
  utl::error FLW 982 "[llength $strays] registers outside every unit, such as\
    [lindex $strays 0]"
}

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

# Counts
set kinds {cells registers gates logic macros}
set units {}
set other_types {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE BLOCK}} {
    dict incr other_types $type
    continue
  }
  set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "(none)"}]
  if {$unit ni $units} {
    lappend units $unit
    foreach kind $kinds {
      set count($unit,$kind) 0
    }
  }
  if {$type eq "BLOCK"} {
    incr count($unit,macros)
    continue
  }
  incr count($unit,cells)
  if {[regexp $register_pattern [$master getName]]} {
    incr count($unit,registers)
  } elseif {[$master getName] eq $gate_cell} {
    incr count($unit,gates)
  } else {
    incr count($unit,logic)
  }
}

# Standard cells by unit, macros apart, and cells of no unit under (none)
set report [open $::env(UNITS_REPORT) w]
set hash [string range [lindex [exec sha256sum $::env(UNITS_DEF)] 0] 0 11]
puts $report "Placed cells by unit in $::env(UNITS_DEF) (SHA-256 $hash)"
puts $report [format "%-26s %8s %9s %6s %8s %6s" unit {*}$kinds]
foreach kind $kinds {
  set count(total,$kind) 0
}
foreach unit [lsort -dictionary $units] {
  puts $report [format "%-26s %8d %9d %6d %8d %6d" $unit \
    {*}[lmap kind $kinds {set count($unit,$kind)}]]
  foreach kind $kinds {
    incr count(total,$kind) $count($unit,$kind)
  }
}
puts $report [format "%-26s %8d %9d %6d %8d %6d" total \
  {*}[lmap kind $kinds {set count(total,$kind)}]]
dict for {type number} $other_types {
  puts $report "not counted: $number cells of type $type"
}
close $report
