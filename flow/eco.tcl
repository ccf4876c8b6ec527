# Timing ECO on the routed and filled layout

foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_$corner) {
    read_liberty $library
  }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's cells that no repair may use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Routing layers and reserve of the global route, as the database holds them
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source [file join [file dirname [info script]] fastroute.tcl]

# Parasitics, as the sign-off extracts them
# Only the nets that the repair changes are estimated from then on.
foreach corner {slow fast} {
  read_spef -name $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# A scene for every mode at each corner
set modes {}
foreach entry $::env(ECO_MODES) {
  lassign [split $entry :] mode sdc
  dict set modes $mode $sdc
  set_mode $mode
}
set scenes {}
foreach mode [dict keys $modes] {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBS_$corner) -spef $corner
    lappend scenes ${mode}_$corner
  }
}

# Constraints on the built tree
# The capture constraints leave scan_capture and scan_enable_timed set, which would turn a
# shift.sdc read after them into capture.
set ::clock_tree_built 1
dict for {mode sdc} $modes {
  unset -nocomplain ::scan_capture ::scan_enable_timed
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}
unset -nocomplain ::scan_capture ::scan_enable_timed
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack and failing ends of each scene
proc report_scenes {title} {
  puts $title
  foreach scene $::scenes {
    set line [format "  %-14s" $scene]
    foreach {side check} {max setup min hold} {
      set worst [lmap path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
        get_property $path slack
      }]
      set failing {}
      foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        dict set failing [get_full_name [get_property $path endpoint]] 1
      }
      append line [format "  %s %7.3f %5d" $check [tcl::mathfunc::min {*}$worst] [dict size $failing]]
    }
    puts $line
  }
}
report_scenes "Worst slack and failing ends before the repair"

# The layout before the repair
# Cells and pins are kept by name, since a removed cell would leave its objects dangling. Only
# the fill comes out, since decap cells are spacers too and stay where they were placed.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}
set masters [dict create]
set status [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set sources [list [$inst getName] [[$iterm getMTerm] getName]] [net_source [$iterm getNet]]
    }
  }
}

# Repair
# Unchanged nets keep the sign-off's parasitics, so the margins cover only the changed nets,
# which are timed on estimates until they are routed. In a trial with 165 changed cells the
# worst repaired ends read within 1 ps of the extraction after routing. Slew and load keep 10 %
# of their limits.
set setup_margin 0.05
set hold_margin 0.01
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -skip_vt_swap {*}$::env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
report_scenes "Worst slack and failing ends after the repair, changed nets estimated"

# Changed cells
set added {}
set resized {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    lappend kept $inst
  }
}
puts "ECO: [llength $added] cells added, [llength $resized] resized"

# Same function
# A new cell must be a buffer or an inverter, and a resized cell must keep its output functions
# (a flop also its family). Every input of an old cell must still be driven from its old
# source, through an even number of new inverters.
proc lib_cell {master} {
  return [lindex [get_lib_cells */$master] 0]
}
proc output_functions {master} {
  set functions {}
  foreach pin [get_lib_pins */$master/*] {
    if {[get_property $pin direction] eq "output"} {
      dict set functions [get_property $pin name] [get_property $pin function]
    }
  }
  return [lsort -stride 2 -index 0 $functions]
}
set faults {}
foreach inst $added {
  set cell [lib_cell [[$inst getMaster] getName]]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    lappend faults "[$inst getName] is a new [[$inst getMaster] getName]"
  }
}
foreach inst $resized {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if {[output_functions $old] ne [output_functions $new]
      || ([[$inst getMaster] isSequential] && [regsub {_\d+$} $old {}] ne [regsub {_\d+$} $new {}])} {
    lappend faults "[$inst getName] changed from $old to $new"
  }
}
dict for {pin source} $sources {
  lassign $pin name mterm
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name was removed"
    continue
  }
  set net [[$inst findITerm $mterm] getNet]
  set found {}
  if {$net ne "NULL"} {
    set found [net_source $net]
  }
  set inverted 0
  while {[llength $found] && [lindex $found 0] ne "port" && ![dict exists $masters [lindex $found 0]]} {
    set driver [$block findInst [lindex $found 0]]
    if {[get_property [lib_cell [[$driver getMaster] getName]] is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set found {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set found [net_source [$input getNet]]
      }
    }
  }
  if {$found ne $source || $inverted} {
    lappend faults "$name/$mterm is no longer driven by [join $source /]"
  }
}
foreach fault [lrange $faults 0 19] {
  puts "ECO: $fault"
}
if {[llength $faults]} {
  utl::error FLW 951 "The repair changed the logic in [llength $faults] places"
}

# Legal rows next to the changed cells
# Every other cell is locked, so that only new and resized cells move.
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus [dict get $status [$inst getName]]
}
check_placement -verbose

# Wires of the changed cells
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed route, antennas and router violations, with the route stage's limits
set report_dir $::env(ECO_REPORTS)
set route_options [list -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] > 0 && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {![file exists $report_dir/eco_route_drc.rpt]} {
  utl::error FLW 952 "The router wrote no violation report"
}
set file [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "ECO: router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 953 "Routing left $violations violations and $antennas antenna violations"
}

# Fill and supplies, as the route stage places them
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fillers
global_connect
check_placement

write_db $::env(ECO_RESULT)

# Change list, with the diodes of the antenna repair
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set place [format "%9.2f %9.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {![dict exists $masters $name] && $master ni $fillers} {
    lappend changes [format "added    %-52s %-22s %-22s %s" $name - $master $place]
  } elseif {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    lappend changes [format "resized  %-52s %-22s %-22s %s" $name [dict get $masters $name] $master $place]
  }
}
set file [open $report_dir/eco_changes.rpt w]
puts $file [join [lsort $changes] \n]
close $file
