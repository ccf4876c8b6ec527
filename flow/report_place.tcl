# Placed views and reports at the slow corner

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_DB)
read_sdc [file rootname $::env(FLOW_DB)].sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(FLOW_OUT)
write_def $out/$::env(DESIGN_NAME).placed.def
write_verilog $out/$::env(DESIGN_NAME).placed.v

# Setup by clock
set report [open $out/timing.rpt w]
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set tns 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$value < 0} {
      set tns [expr {$tns + $value}]
    }
  }
  puts $report [format "%-5s setup WNS %s ns, TNS %.3f ns" $clock $slack $tns]
}

# Worst paths, over all groups and on each clock
proc worst_paths {report title paths} {
  puts $report "\n$title"
  set worst [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  foreach entry [lrange $worst 0 19] {
    set path [lindex $entry 1]
    puts $report [format "%8.3f  %s -> %s" [lindex $entry 0] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
worst_paths $report "worst 20 setup and recovery paths" \
  [find_timing_paths -group_path_count 20 -endpoint_path_count 1]
foreach clock {clk hclk} {
  worst_paths $report "worst 20 setup paths on $clock" \
    [find_timing_paths -path_group $clock -group_path_count 20 -endpoint_path_count 1]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/paths.rpt

# Cells by top-level unit
# A unit is the first level of the instance path, with the index of a
# generate loop kept (g_channel[2].u_syndrome counts as its own unit).
set units {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(g_[^.]+\.[^.]+)\.} $name -> unit] || [regexp {^([^./]+)[./]} $name -> unit]} {
  } else {
    set unit (top)
  }
  dict incr units $unit
  incr total
}
set report [open $out/cells.rpt w]
foreach unit [lsort -dictionary [dict keys $units]] {
  puts $report [format "%-40s %7d" $unit [dict get $units $unit]]
}
puts $report [format "%-40s %7d" total $total]
close $report
