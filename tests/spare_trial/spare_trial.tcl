# Metal-only trial of the spare cells on a copy of release 2.1's routed database
# A spare buffer goes into an existing net, between its driver and one of its loads. Only nets
# and wires change, so every cell, fill included, must stay where it is.

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(TRIAL_OUT)

# Routing layers and reserve of the global route, as the database holds them
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source [file join [file dirname [info script]] .. .. flow spares fastroute.tcl]

# Cells before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict size $before]

global_route -start_incremental

# Change
set spare_name $::env(TRIAL_SPARE)
set net_name $::env(TRIAL_NET)
set load_name $::env(TRIAL_LOAD)
set load_pin $::env(TRIAL_PIN)
set new_name ${net_name}_spare

set spare [$block findInst $spare_name]
set net [$block findNet $net_name]
set load [$block findInst $load_name]
foreach {kind object} [list inst $spare net $net inst $load] {
  if {$object eq "NULL"} {
    utl::error ECO 1 "No $kind for the trial"
  }
}
set tie [[$spare findITerm A] getNet]
if {$tie eq "NULL" || ![string match [regsub {_buf$} $spare_name {}]_low_* [$tie getName]]} {
  utl::error ECO 2 "$spare_name/A is not on its group's tie"
}
if {[[$spare findITerm X] getNet] ne "NULL"} {
  utl::error ECO 3 "$spare_name is in use"
}
if {[[$load findITerm $load_pin] getNet] ne $net} {
  utl::error ECO 4 "$load_name/$load_pin is not on $net_name"
}

# The spare and its tie net are don't-touch, which also blocks their connections.
$spare setDoNotTouch 0
$tie setDoNotTouch 0

[$spare findITerm A] disconnect
[$spare findITerm A] connect $net
set buffered [odb::dbNet_create $block $new_name]
[$spare findITerm X] connect $buffered
[$load findITerm $load_pin] disconnect
[$load findITerm $load_pin] connect $buffered

$spare setDoNotTouch 1
$tie setDoNotTouch 1
puts "Trial: $spare_name between $net_name and $load_name/$load_pin, tie [$tie getName] keeps [llength [$tie getITerms]] pins"

# Wires of the changed nets
set touched [list $net $buffered $tie]
foreach changed $touched {
  set wire [$changed getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Trial: [llength $touched] nets to route again: [join [lmap changed $touched {$changed getName}] {, }]"
global_route -end_incremental

# Detailed route and antennas
# No antenna repair, since its diodes would be new cells.
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $out/antennas.rpt]
if {![file exists $out/route_drc.rpt]} {
  utl::error ECO 5 "The router wrote no violation report"
}
set file [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "Trial: router violations $violations, antenna violations $antennas"

# Cells after the change
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name]} {
    lappend changed_cells "added $name $now"
  } elseif {[dict get $before $name] ne $now} {
    lappend changed_cells "changed $name [dict get $before $name] -> $now"
  }
  dict unset before $name
}
foreach name [dict keys $before] {
  lappend changed_cells "removed $name"
}
puts "Trial: cells before $cells_before, after [llength [$block getInsts]], changed [llength $changed_cells]"
foreach line [lrange $changed_cells 0 19] {
  puts "Trial: $line"
}

write_db $out/bch_decoder.odb
write_def $out/bch_decoder.def
# The netlist leaves out fill, decap and diodes, as the flow's own does
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp} $out/bch_decoder.v

if {[llength $changed_cells] || $violations > 0 || $antennas > 0} {
  utl::error ECO 6 "The trial is not metal-only and clean"
}
