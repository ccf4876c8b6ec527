# Route gate, then decap in the free rows ahead of detailed routing

source [file join [file dirname [info script]] .. route_gate.tcl]

# Decap where the static drop is largest
# The capacitance of each cell is an estimate from its drawn gate area (2.84 and 1.42 um2 of
# thin oxide), since the kit's models give none. Inserted after detailed routing, as fill, the
# cells broke rule M1.b. Before it, the router sees them like any other cell.
set decap_target_pf 200.0
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target_pf -cells {sg13g2_decap_8 0.037 sg13g2_decap_4 0.018}
global_connect

set decaps 0
set decap_pf 0.0
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_decap_8 {set decap_pf [expr {$decap_pf + 0.037}]; incr decaps}
    sg13g2_decap_4 {set decap_pf [expr {$decap_pf + 0.018}]; incr decaps}
  }
}
puts [format "Decap cells: %d, %.1f pF for %.1f pF" $decaps $decap_pf $decap_target_pf]
if {$decap_pf < 0.95 * $decap_target_pf} {
  utl::error FLW 951 "Decap inserted falls short of its target"
}
