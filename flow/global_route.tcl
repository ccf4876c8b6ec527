# Stale congestion reports

# route_gate.tcl reads the last report as this run's overflow, and an earlier run's would pass
# for it. The layer reserve stays that of fastroute.tcl.
foreach name {congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt
              congestion_post_recover_power.rpt} {
  file delete -force $::env(REPORTS_DIR)/$name
}
