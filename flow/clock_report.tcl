# Clock tree structure, latency and skew

# Sinks below a clock net, through the tree's buffers and inverters
# Returns a dict of counts: flops, gates, macros, buffers, and the gates themselves.
proc ::clock_branch {net} {
  set counts [dict create flops 0 gates 0 macros 0 buffers 0 gate_list {}]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        dict incr counts macros
      } elseif {$name eq "sg13g2_slgcp_1"} {
        dict incr counts gates
        dict lappend counts gate_list $inst
      } elseif {[$master isSequential]} {
        dict incr counts flops
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        dict incr counts buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $counts
}

proc ::write_clock_report {file_name} {
  set block [ord::get_db_block]
  set report [open $file_name w]

  # Free and gated sinks by clock
  foreach port {clk hclk} {
    set root [::clock_branch [[$block findBTerm $port] getNet]]
    set gated_flops 0
    set gated_macros 0
    set gated_buffers 0
    foreach gate [dict get $root gate_list] {
      set branch [::clock_branch [[$gate findITerm GCLK] getNet]]
      incr gated_flops [dict get $branch flops]
      incr gated_macros [dict get $branch macros]
      incr gated_buffers [dict get $branch buffers]
    }
    puts $report "$port free clock: [dict get $root flops] flops, [dict get $root macros] macros,\
      [dict get $root gates] gates, [dict get $root buffers] tree cells"
    puts $report "$port behind gates: $gated_flops flops, $gated_macros macros,\
      $gated_buffers tree cells"
  }

  # Latency and skew at the register clock pins, by corner
  puts $report ""
  puts $report [format "%-6s %-6s %7s %9s %9s %9s %9s" clock corner sinks min mean max spread]
  foreach clock {clk hclk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [lsort -real [dict values $pins]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "%-6s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] \
        [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }

  # SRAM clock pins against the register mean
  puts $report ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      puts $report "[$inst getName]/A_CLK $corner: [string trim $text]"
    }
  }
  close $report

  foreach command {report_clock_latency report_clock_skew} {
    with_output_to_variable text $command
    set report [open $file_name a]
    puts $report "\n$text"
    close $report
  }
}
