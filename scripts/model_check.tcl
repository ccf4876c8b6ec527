# Port slack of bch_decoder at one corner, on the routed layout or on its Liberty model

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

set side $::env(CHECK_SIDE)
if {$side eq "layout"} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_OFFSETS)
}
source $::env(CHECK_SDC)

# The layout's clock offsets go on to the model's session
if {$side eq "layout"} {
  set offsets [open $::env(CHECK_OFFSETS) w]
  puts $offsets "set core_offset $core_offset"
  puts $offsets "set fabric_offset $fabric_offset"
  close $offsets
}

# Worst setup and hold slack of each port against each clock
set report [open $::env(CHECK_REPORT) w]
puts $report "side $side"
puts $report "offset clk $core_offset"
puts $report "offset hclk $fabric_offset"

proc worst_slack {delay arguments} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.4f $worst
}

set clocks {clk hclk}
set constant {scan_en test_mode}
if {[info exists scan_enable_timed]} {
  set constant {test_mode}
}
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clocks || $port in $constant} continue
  set direction [get_property [get_ports $port] direction]
  foreach clock $clocks {
    if {$direction eq "input"} {
      set arguments [list -from [get_ports $port] -to [get_clocks $clock]]
    } else {
      set arguments [list -from [get_clocks $clock] -to [get_ports $port]]
    }
    puts $report "port $port $direction $clock [worst_slack max $arguments] [worst_slack min $arguments]"
  }
  set net [get_nets -of_objects [get_ports $port]]
  puts $report "capacitance $port [format %.6f [get_property $net capacitance]]"
}
close $report
