# Slack of one mode at one corner, timed as the sign-off times it

foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets asked for clock arrivals while the constraints were read, and the timer
# keeps the nets' reduced models from then on, so the parasitics are read once more.
read_spef $::env(ECO_SPEF)

# Worst slack and failing ends
# An end counts once, whatever the number of its path groups.
set line [list $::env(ECO_STATE) $::env(ECO_MODE) $::env(ECO_CORNER)]
foreach {side check} {max setup min hold} {
  set worst ""
  set failing {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      dict set failing [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {$worst eq ""} {
    error "No $check path in mode $::env(ECO_MODE) at the $::env(ECO_CORNER) corner"
  }
  lappend line $check [format %.3f $worst] [dict size $failing]
}

# Slew, capacitance and fanout
foreach kind {max_slew max_capacitance max_fanout} {
  with_output_to_variable text {report_check_types -$kind -violators -no_line_splits}
  lappend line $kind [regexp -all -line {\(VIOLATED\)} $text]
}

set file [open $::env(ECO_TIMING) a]
puts $file $line
close $file
puts $line

set prefix $::env(ECO_MODE)_$::env(ECO_CORNER)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > [file dirname $::env(ECO_TIMING)]/${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > [file dirname $::env(ECO_TIMING)]/${prefix}_hold.rpt
