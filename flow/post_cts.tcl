# Timing repair on the built tree

# The port budgets count from the mean clock arrival at the registers, which exists only now.
# SDC_FILE is unset in this stage, so the constraints are read again by their own path.
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CLOCK_REPORT_TCL)
::write_clock_report $::env(REPORTS_DIR)/4_clock_tree_built.rpt
report_worst_slack -max
report_worst_slack -min

# Port buffers
# Repair can fold an input port's buffer into the gate behind it when the port starts a
# critical path, which leaves the port driving logic directly. The buffers and the port nets
# are held as placed.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} {
    continue
  }
  set net [$bterm getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "Input port buffers held: $held"

# Setup first, then hold at every corner
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

::write_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt

# Slack after repair
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
  with_output_to_variable text $command
  puts $report "$command: [string trim $text]"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_hold_paths.rpt
