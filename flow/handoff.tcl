# Abstract and constraints of one mode for the integration

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)

# Constraints of the mode on the built tree
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The writer's own stamp gives way to a line that names the make target
proc prepend_line {path line} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub {^# generated-by: [^\n]*\n} $text {} text
  set channel [open $path w]
  puts $channel $line
  puts -nonewline $channel $text
  close $channel
}

set out $::env(FLOW_OUT)
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
write_sdc $out/${design}_$mode.sdc
prepend_line $out/${design}_$mode.sdc "# $design, $mode mode on the built clock tree, written by make views (flow/handoff.tcl)"

# The abstract is the same in every mode
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  prepend_line $out/$design.lef "# $design abstract, written by make views (flow/handoff.tcl)"
}
