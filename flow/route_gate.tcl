# Detailed routing starts only from a clean global route with timing in reach

# Overflow left by the last incremental route
# Its report holds one marker for each gcell edge over capacity and is written afresh by
# every run (global_route.tcl deletes the old one), so a missing file means no overflow.
set grt_log [open $::env(LOG_DIR)/5_1_grt.log r]
set grt_text [read $grt_log]
close $grt_log
if {![regexp {Final congestion report} $grt_text]} {
  utl::error FLW 941 "No congestion table in the global route log"
}

# An incremental route that leaves no overflow stores no markers, and its report then repeats
# the markers of the first route (GRT-1279), which are stale.
set last_route [string last "-congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt" $grt_text]
set stale [regexp {stored no congestion markers} [string range $grt_text $last_route end]]
set total_overflow 0
set congestion_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {$last_route < 0} {
  utl::error FLW 944 "No final incremental route in the global route log"
}
if {[file exists $congestion_file] && !$stale} {
  set congestion [open $congestion_file r]
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $congestion]] {
    incr total_overflow $tracks
  }
  close $congestion
}

# Setup slack after the tree and its repair
set setup_slack ""
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt r]
regexp {worst slack max (-?[0-9.]+)} [read $report] -> setup_slack
close $report
if {$setup_slack eq ""} {
  utl::error FLW 942 "No setup slack in 4_cts_timing.rpt"
}

puts "Global route overflow $total_overflow, setup slack after the tree $setup_slack ns"
if {$total_overflow > 0} {
  utl::error FLW 943 "Global route left an overflow of $total_overflow"
}
if {$setup_slack < $::env(ROUTE_SETUP_LIMIT)} {
  utl::error FLW 944 "Setup slack $setup_slack ns after the tree is below $::env(ROUTE_SETUP_LIMIT) ns"
}
