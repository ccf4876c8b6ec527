# Timing view of one corner

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
read_spef $::env(VIEW_SPEF)

set out $::env(FLOW_OUT)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
read_sdc $out/timing_model.sdc
set_propagated_clock [all_clocks]

# The model would carry the source latency into every arc
set_clock_latency -source 0 [all_clocks]
set model $out/${design}_$corner.lib
write_timing_model $model
report_worst_slack -max
report_worst_slack -min

# Area and leakage
# The model writer sums the placed cells, fillers included, and gives no leakage. The cell
# gets the outline's area, as in the abstract, and the layout's leakage at this corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
set leakage [format %.1f [expr {[lindex [sta::design_power] 2] * 1e12}]]
puts "area $area um2, leakage $leakage pW"

set channel [open $model r]
set text [read $channel]
close $channel
if {![regexp {leakage_power_unit : 1pW;} $text]} {
  error "$model does not give leakage in pW"
}
if {![regsub {\n( *)area : [0-9.]+;\n} $text "\n\\1area : $area;\n\\1cell_leakage_power : $leakage;\n" text]} {
  error "no cell area in $model"
}
# The writer's own stamp gives way to a line that names the make target
regsub {^/\* generated-by: [^\n]*\*/\n} $text {} text
set channel [open $model w]
puts $channel "/* $design at the $corner corner, written by make views (flow/timing_view.tcl) */"
puts -nonewline $channel $text
close $channel
