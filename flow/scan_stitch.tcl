# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]

# First placement
# The ports are placed already, so the stock step skipped its placement; the
# chains need the flops' positions.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Flops by clock domain
proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [domain_flops clk]
set fabric_flops [domain_flops hclk]
set domain {}
foreach inst $core_flops {
  dict set domain [$inst getName] clk
}
foreach inst $fabric_flops {
  if {[dict exists $domain [$inst getName]]} {
    utl::error FLP 931 "Flop [$inst getName] is clocked by both clk and hclk"
  }
  dict set domain [$inst getName] hclk
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $domain [$inst getName]]} {
      utl::error FLP 932 "Flop [$inst getName] has no clock"
    }
  }
}

# Driver of a net, looking back through buffers
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# First stages of synchronizers
# A first stage takes a foreign flop, a port or a tie cell, and feeds only the
# D pin of a flop of its own domain. A chain must not end on one, because its
# scan output would then load the synchronizer.
set first_stage {}
foreach inst [concat $core_flops $fabric_flops] {
  set clock [dict get $domain [$inst getName]]
  set loads {}
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain [$next getName]]
      || [dict get $domain [$next getName]] ne $clock} {
    continue
  }
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"
      || ($kind eq "cell" && [string match sg13g2_tie* [[$source getMaster] getName]])
      || ($kind eq "cell" && [dict exists $domain [$source getName]]
          && [dict get $domain [$source getName]] ne $clock)} {
    dict set first_stage [$inst getName] 1
  }
}
puts "Synchronizer first stages: [dict size $first_stage]"

# Serpentine order over columns
# Columns are about as wide as the flops' pitch along them, so that each step
# of the chain is short.
proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -index 1 $points]
  set x_min [lindex $points 0 1]
  set x_max [lindex $points end 1]
  set y_values [lsort -real [lmap point $points {lindex $point 2}]]
  set height [expr {max(1, [lindex $y_values end] - [lindex $y_values 0])}]
  set width [expr {max(1, $x_max - $x_min)}]
  set columns [expr {max(1, round(sqrt([llength $points] * double($width) / $height)))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set low [expr {$x_min + $column * double($width) / $columns}]
    set high [expr {$x_min + ($column + 1) * double($width) / $columns}]
    set members {}
    foreach point $points {
      set x [lindex $point 1]
      if {$x >= $low && ($x < $high || ($column == $columns - 1 && $x <= $high))} {
        lappend members $point
      }
    }
    if {$column % 2 == 0} {
      set members [lsort -real -increasing -index 2 $members]
    } else {
      set members [lsort -real -decreasing -index 2 $members]
    }
    foreach point $members {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

# Seven core chains in vertical bands of equal count, and the fabric chain
set core_count [llength $core_flops]
set core_sorted [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set size [expr {$core_count / 7 + ($chain < $core_count % 7 ? 1 : 0)}]
  lappend chains [serpentine [lrange $core_sorted $start [expr {$start + $size - 1}]]]
  incr start $size
}
lappend chains [serpentine $fabric_flops]

# Scan enable, data and output of each chain
set report [open $::env(SCAN_CHAINS_REPORT) w]
puts $report [format "%-6s %-6s %7s  %s" chain clock length "first / last"]
set buffer_master [$db findMaster sg13g2_buf_2]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]

  # Move the last flop that is no first stage to the end
  for {set tail [expr {[llength $flops] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![dict exists $first_stage [[lindex $flops $tail] getName]]} {
      break
    }
  }
  if {$tail < 0} {
    utl::error FLP 933 "Chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low: drop the tie and drive the port from the chain.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [dict get $domain [[lindex $flops 0] getName]]
  puts $report [format "%-6d %-6s %7d  %s / %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
foreach name [lsort -dictionary [dict keys $first_stage]] {
  puts $report "first stage $name"
}
puts $report "scan flops $scan_flops, synchronizer first stages [dict size $first_stage]"
close $report
global_connect

set report [open $::env(SCAN_CHAINS_REPORT) r]
puts [read $report]
close $report
