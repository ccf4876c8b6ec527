# Functional ECO on the routed and filled layout, from the patch of functional_eco_cones.py

read_db $::env(ECO1_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set out $::env(ECO1_OUT)

# Routing layers and reserve of the global route, as the database holds them
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source [file join [file dirname [info script]] fastroute.tcl]

# The layout before the change
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Scan chains before the change
# A chain is followed from each flop's scan input back to the flop or port that drives it,
# through the buffers, inverters and delay cells of the repairs.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc read_chains {} {
  set ::unstitched {}
  set next [dict create]
  set total 0
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set source [scan_source [[$inst findITerm SCD] getNet]]
      if {$source eq ""} {
        lappend ::unstitched [$inst getName]
        continue
      }
      incr total
      if {[dict exists $next $source]} {
        utl::error FLW 968 "$source drives the scan input of two flops"
      }
      dict set next $source [$inst getName]
    }
  }
  set chains {}
  set seen 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set flops {}
    set current "scan_in\[$chain\]"
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend flops $current
    }
    set tail [scan_source [[$::block findBTerm "scan_out\[$chain\]"] getNet]]
    if {![llength $flops] || $tail ne [lindex $flops end]} {
      utl::error FLW 969 "Chain $chain does not end at scan_out\[$chain\]"
    }
    lappend chains $flops
    incr seen [llength $flops]
  }
  if {$seen != $total} {
    utl::error FLW 970 "The chains hold $seen of $total scan flops"
  }
  return $chains
}
set release_chains [read_chains]

# Patch
proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 961 "The patch names $kind $name, which the layout lacks"
  }
  return $object
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set added {}
set removed {}
set clocks {}
set scan_flops [dict create]
set first_stages {}
set file [open $::env(ECO1_PATCH)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set arguments [lassign $line operation]
  switch $operation {
    remove {
      set inst [find Inst [lindex $arguments 0]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
      odb::dbInst_destroy $inst
    }
    add {
      lassign $arguments name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        utl::error FLW 963 "Cannot add $name ($master_name)"
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    net {
      if {[$block findNet [lindex $arguments 0]] ne "NULL"} {
        utl::error FLW 964 "Net [lindex $arguments 0] exists already"
      }
      odb::dbNet_create $block [lindex $arguments 0]
    }
    connect {
      lassign $arguments name pin net_name
      attach [find Inst $name] $pin [find Net $net_name]
    }
    clock {
      lappend clocks $arguments
    }
    scan {
      dict set scan_flops [lindex $arguments 0] [lrange $arguments 1 2]
    }
    first_stage {
      lappend first_stages [lindex $arguments 0]
    }
    default {
      utl::error FLW 965 "Unknown patch operation $operation"
    }
  }
}
close $file
puts "Functional ECO: [llength $added] cells added, [llength $removed] removed"

# Start points of the new cells
# Each new cell starts at the mean of the cells that share its nets, new cells included once
# they have a place. Nets of more than ten pins are left out, since their pins spread far.
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 10} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  utl::error FLW 966 "No start point for [join [lmap inst $unplaced {$inst getName}] {, }]"
}

# Legal rows for the new cells
# Every other cell is locked, so that only new cells move.
set kept {}
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    lappend kept $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
check_placement -verbose
global_connect

# Clock pins of new flops
# A new flop joins the nearest leaf of its clock's tree that has room, so the tree keeps its
# shape. The kit's fanout limit of 8 binds clock nets too.
set clock_leaf_limit 8
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
foreach entry $clocks {
  set candidates [lassign $entry name pin]
  set inst [find Inst $name]
  set best ""
  foreach candidate $candidates {
    set other [find Inst $candidate]
    set net [[$other findITerm CLK] getNet]
    if {[sinks $net] >= $clock_leaf_limit} {
      continue
    }
    set gap [distance $inst $other]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "No clock leaf with room for $name"
  }
  attach $inst $pin [lindex $best 1]
  puts "Clock of $name from [[lindex $best 1] getName]"
}

# Clocks of the chains, from the release's stitching report
set chain_clock [dict create]
set release_length [dict create]
set file [open $::env(ECO1_SCAN_REPORT)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+)\s+(\w+)\s+(\d+)\s} $line -> chain clock length]} {
    dict set chain_clock $chain $clock
    dict set release_length $chain $length
  }
}
close $file

# New flops go in as runs, a synchronizer's first stage ahead of the flop that it feeds, so a
# chain never ends on a first stage. Each run goes ahead of the nearest flop of a chain of its
# clock, which keeps any buffers of the link into that flop.
set followers [dict create]
dict for {name info} $scan_flops {
  lassign $info clock follower
  if {[dict exists $scan_flops $follower]} {
    dict set followers $follower $name
  }
}
dict for {name info} $scan_flops {
  if {[dict exists $followers $name]} {
    continue
  }
  set run [list [find Inst $name]]
  while {[lindex [dict get $scan_flops [[lindex $run end] getName]] 1] in [dict keys $scan_flops]} {
    lappend run [find Inst [lindex [dict get $scan_flops [[lindex $run end] getName]] 1]]
  }
  set clock [lindex $info 0]

  set chains [read_chains]
  set best ""
  for {set chain 0} {$chain < 8} {incr chain} {
    if {[dict get $chain_clock $chain] ne $clock} {
      continue
    }
    foreach flop_name [lindex $chains $chain] {
      set flop [find Inst $flop_name]
      set gap [distance [lindex $run 0] $flop]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $flop]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "No chain of clock $clock for $name"
  }
  lassign $best gap chain neighbour

  set into [[$neighbour findITerm SCD] getNet]
  set previous $into
  foreach flop $run {
    attach $flop SCD $previous
    attach $flop SCE [[$neighbour findITerm SCE] getNet]
    set previous [[$flop findITerm Q] getNet]
  }
  attach $neighbour SCD $previous
  puts "Scan: [join [lmap flop $run {$flop getName}] {, }] into chain $chain ahead of [$neighbour getName]"
}

# Stitching report, in the format of the scan stitching
set chains [read_chains]
set chain_changes {}
for {set chain 0} {$chain < 8} {incr chain} {
  set now [dict create]
  foreach name [lindex $chains $chain] {
    dict set now $name 1
  }
  set was [dict create]
  foreach name [lindex $release_chains $chain] {
    dict set was $name 1
    if {![dict exists $now $name]} {
      lappend chain_changes [list chain $chain out $name]
    }
  }
  foreach name [lindex $chains $chain] {
    if {![dict exists $was $name]} {
      lappend chain_changes [list chain $chain in $name]
    }
  }
}
if {[llength $unstitched]} {
  utl::error FLW 976 "Scan flops outside every chain: [join $unstitched {, }]"
}
set report [open $out/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock length "first / last"]
set total 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  if {[lindex $flops end] in $first_stages} {
    utl::error FLW 973 "Chain $chain ends on the synchronizer first stage [lindex $flops end]"
  }
  puts $report [format "%-6d %-6s %7d  %s / %s" $chain [dict get $chain_clock $chain] [llength $flops] \
    [lindex $flops 0] [lindex $flops end]]
  puts [format "Chain %d: %d flops, %d in the release" $chain [llength $flops] [dict get $release_length $chain]]
  incr total [llength $flops]
}
foreach name [lsort -dictionary $first_stages] {
  puts $report "first stage $name"
}
puts $report "scan flops $total, synchronizer first stages [llength $first_stages]"
close $report

# Wires of the changed nets
# A net left without pins goes, and every other changed net is routed again.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "Functional ECO: [llength $rerouted] nets to route again"
global_route -end_incremental

# Detailed route, antennas and router violations, with the route stage's limits
set route_options [list -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] > 0 && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}
set antennas [check_antennas -report_file $out/antennas.rpt]
if {![file exists $out/route_drc.rpt]} {
  utl::error FLW 974 "The router wrote no violation report"
}
set file [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "Functional ECO: router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 975 "Routing left $violations violations and $antennas antenna violations"
}

# Fill and supplies, as the route stage places them
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement $fillers
global_connect
check_placement

# Change list
set changes {}
foreach entry $removed {
  lassign $entry name master location
  lappend changes [format "removed  %-56s %-18s %9.2f %9.2f" $name $master \
    {*}[lmap value $location {ord::dbu_to_microns $value}]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
  if {![dict exists $before $name]} {
    if {$master ni $fillers} {
      lappend changes [format "added    %-56s %-18s %9.2f %9.2f" $name $master {*}$location]
    }
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    lappend changes [format "resized  %-56s %-18s %9.2f %9.2f" $name $master {*}$location]
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changes [format "moved    %-56s %-18s %9.2f %9.2f" $name $master {*}$location]
  }
}
foreach name $rerouted {
  lappend changes "rerouted $name"
}
foreach entry $chain_changes {
  lappend changes [join $entry]
}
set file [open $out/changes.rpt w]
puts $file [join $changes \n]
close $file

write_db $out/$::env(DESIGN_NAME).odb
write_def $out/$::env(DESIGN_NAME).def
write_verilog $out/$::env(DESIGN_NAME).v
