# Distances that placement sets: SRAM and port registers, wake terms, unit buses, spares

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock milliseconds]

set report [open $::env(MEASURES_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "Layout measures of $::env(FLOW_DEF)"

# Cell kinds
# Synthesis keeps the path only in register, clock gate and macro names.
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set gate_cell sg13g2_slgcp_1
set unit_patterns {
  syndrome {^g_channel\[(\d)\]\.u_syndrome\.}
  buffer   {^g_channel\[(\d)\]\.u_buffer\.}
  solver   {^u_solver\.}
  chien    {^u_chien\.}
  correct  {^u_correct\.}
  release  {^u_release\.}
  regs     {^(?:u_regs|u_cdc_config|u_cdc_event|u_core_reset|u_fabric_reset)\.}
}
set macros {}
set gates {}
set spares {}
set decaps {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set name_of($inst) $name
  if {[$master getType] eq "BLOCK"} {
    set kind($inst) macro
    if {$cell eq $sram_cell} {
      lappend macros $inst
    }
  } elseif {[regexp {^sg13g2_(?:fill|decap|antenna)} $cell]} {
    set kind($inst) physical
    if {[string match sg13g2_decap_* $cell]} {
      lappend decaps $inst
    }
    continue
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    set kind($inst) register
  } elseif {$cell eq $gate_cell} {
    set kind($inst) gate
    lappend gates $inst
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    set kind($inst) tie
  } elseif {[regexp {^sg13g2_(?:buf|inv|dlygate)} $cell]} {
    set kind($inst) buffer
  } else {
    set kind($inst) logic
  }
  if {[string match spare_* $name]} {
    lappend spares $inst
    continue
  }
  if {$kind($inst) ne "macro"} {
    lappend logic_cells $inst
  }
  if {$kind($inst) eq "register"} {
    foreach {unit pattern} $unit_patterns {
      if {[regexp $pattern $name -> channel]} {
        set key [string trim "$unit $channel"]
        set unit_of($inst) $key
        lappend registers($key) $inst
        break
      }
    }
  }
}

# Connectivity
# Nets are walked through these arrays, which is far faster than asking the database each time.
set ports {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set net_loads($net) {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set term_inst($iterm) $inst
    set term_pin($iterm) [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set net_driver($net) $iterm
      lappend outputs($inst) $net
      set output_of($inst) $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend net_loads($net) $iterm
      lappend inputs($inst) $net
      lappend input_terms($inst) $iterm
      set pin_of($inst,$term_pin($iterm)) $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set port_of($bterm) [$bterm getName]
    lappend ports $bterm
    if {[$bterm getIoType] eq "INPUT"} {
      set net_driver($net) $bterm
    } else {
      lappend net_loads($net) $bterm
    }
  }
}

# Pin locations in microns
proc where {term} {
  if {[info exists ::place($term)]} {
    return $::place($term)
  }
  if {[info exists ::port_of($term)]} {
    lassign [$term getFirstPinLocation] ok x y
    if {!$ok} {
      utl::error FLW 801 "Port $::port_of($term) is not placed"
    }
  } else {
    lassign [$term getAvgXY] ok x y
    if {!$ok} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set ::place($term) [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  return $::place($term)
}

proc span {from to} {
  lassign [where $from] x1 y1
  lassign [where $to] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc term_name {term} {
  if {[info exists ::port_of($term)]} {
    return $::port_of($term)
  }
  return "$::name_of($::term_inst($term))/$::term_pin($term)"
}

# End points of the fan-out cone of a net, through buffers or through all logic
proc fanout_ends {net through} {
  set passable [expr {$through eq "logic" ? {buffer logic} : {buffer}}]
  set ends {}
  set queue [list $net]
  set seen($net) 1
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach load $::net_loads([lindex $queue $index]) {
      if {[info exists ::port_of($load)]} {
        lappend ends $load
        continue
      }
      set inst $::term_inst($load)
      if {$::kind($inst) ni $passable} {
        lappend ends $load
        continue
      }
      foreach next $::outputs($inst) {
        if {![info exists seen($next)]} {
          set seen($next) 1
          lappend queue $next
        }
      }
    }
  }
  return $ends
}

# Start points of the fan-in cone of a net through logic, constants left out
proc fanin_starts {net} {
  set starts {}
  set queue [list $net]
  set seen($net) 1
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set current [lindex $queue $index]
    if {![info exists ::net_driver($current)]} {
      continue
    }
    set driver $::net_driver($current)
    if {[info exists ::port_of($driver)]} {
      lappend starts $driver
      continue
    }
    set inst $::term_inst($driver)
    switch $::kind($inst) {
      tie {}
      buffer - logic {
        foreach next $::inputs($inst) {
          if {![info exists seen($next)]} {
            set seen($next) 1
            lappend queue $next
          }
        }
      }
      default {
        lappend starts $driver
      }
    }
  }
  return $starts
}

# Longest wire path to a net's driver from a start outside the unit whose names begin with
# prefix: the pin-to-pin spans of each net along the way, summed over the logic stages. Starts in
# the unit and constants count -1, so only paths from ports and other units' registers remain.
proc wire_path {net prefix} {
  if {[info exists ::path_memo($net)]} {
    return $::path_memo($net)
  }
  set result {-1 {}}
  set ::path_memo($net) $result
  if {[info exists ::net_driver($net)]} {
    set driver $::net_driver($net)
    if {[info exists ::port_of($driver)]} {
      set result [list 0.0 $::port_of($driver)]
    } else {
      set inst $::term_inst($driver)
      switch $::kind($inst) {
        tie {}
        buffer - logic {
          foreach input $::input_terms($inst) {
            set input_net [$input getNet]
            lassign [wire_path $input_net $prefix] length start
            if {$length < 0} {
              continue
            }
            set length [expr {$length + [span $::net_driver($input_net) $input]}]
            if {$length > [lindex $result 0]} {
              set result [list $length $start]
            }
          }
        }
        default {
          if {[string first $prefix $::name_of($inst)] != 0} {
            set result [list 0.0 [term_name $driver]]
          }
        }
      }
    }
  }
  set ::path_memo($net) $result
  return $result
}

# Driver of a net behind buffers and inverters
proc source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {![info exists ::net_driver($net)]} {
      return {}
    }
    set driver $::net_driver($net)
    if {[info exists ::port_of($driver)] || $::kind($::term_inst($driver)) ne "buffer"} {
      return $driver
    }
    set net [lindex $::inputs($::term_inst($driver)) 0]
  }
  return {}
}

proc by_name {a b} {
  string compare $::name_of($a) $::name_of($b)
}

proc kind_of {term} {
  if {[info exists ::port_of($term)]} {
    return port
  }
  return $::kind($::term_inst($term))
}

# Count, mean and max of a list of {distance name} pairs
proc summary {pairs} {
  set count [llength $pairs]
  set total 0.0
  set largest 0.0
  foreach pair $pairs {
    set total [expr {$total + [lindex $pair 0]}]
    set largest [expr {max($largest, [lindex $pair 0])}]
  }
  format "%5d  mean %6.0f um  max %6.0f um" $count [expr {$count ? $total / $count : 0}] $largest
}

proc worst {pairs {count 3}} {
  foreach pair [lrange [lsort -real -decreasing -index 0 $pairs] 0 [expr {$count - 1}]] {
    say [format "    %6.0f um  %s" {*}$pair]
  }
}

# Units that every measure needs
if {![llength $macros]} {
  utl::error FLW 802 "No $sram_cell macro in the layout"
}
foreach macro $macros {
  if {![regexp {^g_channel\[(\d)\]\.u_buffer\.} $name_of($macro) -> channel]} {
    utl::error FLW 803 "SRAM $name_of($macro) belongs to no buffer"
  }
  set channel_of($macro) $channel
  set sram_of($channel) $macro
}
set channels [lsort -unique [concat [array names sram_of] \
  [lmap unit [array names registers {syndrome *}] {lindex $unit 1}]]]
foreach channel $channels {
  if {![info exists sram_of($channel)]} {
    utl::error FLW 815 "Channel $channel has no SRAM"
  }
}
set needed {solver chien correct release regs}
foreach channel $channels {
  lappend needed "syndrome $channel" "buffer $channel"
}
foreach unit $needed {
  if {![info exists registers($unit)]} {
    utl::error FLW 804 "Unit $unit has no registers"
  }
}

# SRAM registers
say ""
say "SRAM registers (pin to register)"
set write_pins {^A_(?:DIN|ADDR|BM)\[|^A_(?:MEN|WEN|REN)$}
foreach macro [lsort -command by_name $macros] {
  set channel $channel_of($macro)
  set read_pattern "g_channel\\\[$channel\\\].u_buffer.rd_data*"
  set reads {}
  set writes {}
  set constants 0
  set through_logic {}
  set strays {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![info exists net_loads($net)]} {
      continue
    }
    if {[string match {A_DOUT\[*} $pin]} {
      foreach end [fanout_ends $net buffers] {
        set end_name [term_name $end]
        if {[kind_of $end] eq "register" && [string match $read_pattern $end_name]} {
          lappend reads [list [span $iterm $end] "$pin -> $end_name"]
        } else {
          lappend strays "$pin -> $end_name"
        }
      }
    } elseif {[regexp $write_pins $pin]} {
      set driver [source $net]
      switch [expr {$driver eq "" ? "none" : [kind_of $driver]}] {
        register {
          lappend writes [list [span $driver $iterm] "[term_name $driver] -> $pin"]
        }
        tie {
          incr constants
        }
        default {
          lappend through_logic $pin
        }
      }
    }
  }
  if {![llength $reads]} {
    utl::error FLW 805 "No read data register found for $name_of($macro)"
  }
  if {![llength $writes]} {
    utl::error FLW 806 "No write-side register found for $name_of($macro)"
  }
  set measure(read,$channel) $reads
  say "  buffer $channel read  [summary $reads]"
  worst $reads
  say "  buffer $channel write [summary $writes]   ($constants pins constant)"
  if {[llength $through_logic]} {
    say "    driven through logic: [join $through_logic]"
  }
  worst $writes
  if {[llength $strays]} {
    say "  buffer $channel: [llength $strays] read loads that are not read data registers,\
      such as [lindex $strays 0]"
  }
}

# Output registers
say ""
say "Output registers (register to port)"
set outputs_measured {}
set constant_ports {}
set logic_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(?:rel|sts)_} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 807 "Output $name is not connected"
  }
  set driver [source $net]
  switch [expr {$driver eq "" ? "none" : [kind_of $driver]}] {
    register {
      lappend outputs_measured [list [span $driver $bterm] "[term_name $driver] -> $name"]
    }
    tie {
      lappend constant_ports $name
    }
    default {
      lappend logic_ports $name
    }
  }
}
if {![llength $outputs_measured]} {
  utl::error FLW 808 "No registered rel_* or sts_* output"
}
say "  outputs [summary $outputs_measured]"
worst $outputs_measured 5
say "  constant: [expr {[llength $constant_ports] ? [join $constant_ports] : "none"}]"
if {[llength $logic_ports]} {
  say "  driven through logic: [join $logic_ports]"
}

# Wake terms
# The GATE pin of every clock gate on clk, back through logic to registers, macros and ports. The
# wake term is the part that starts at a port or in another unit. The enable from the gate's own
# unit is reported beside it.
say ""
say "Wake terms of the clk gates (start point to GATE pin)"
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  utl::error FLW 809 "No port clk"
}
set clk_gates {}
foreach gate $gates {
  if {![info exists pin_of($gate,CLK)] || ![info exists pin_of($gate,GATE)]} {
    continue
  }
  set driver [source [$pin_of($gate,CLK) getNet]]
  if {$driver eq $clock_port} {
    lappend clk_gates $gate
  }
}
if {![llength $clk_gates]} {
  utl::error FLW 810 "No clock gate of clk"
}
say "  The wake path is the longest wire along the logic from a start outside the unit, pin to pin."
say [format "  %-7s %-10s %-44s %6s %8s %8s %8s %8s  %s" \
  channel unit gate starts "wake um" "path um" "own um" "clk um" "farthest wake start, longest path start"]
foreach gate [lsort -command by_name $clk_gates] {
  set enable $pin_of($gate,GATE)
  set starts [fanin_starts [$enable getNet]]
  set group shared
  regexp {^g_channel\[(\d)\]\.} $name_of($gate) -> group
  set unit [lindex [split $name_of($gate) .] [expr {$group eq "shared" ? 0 : 1}]]
  set prefix [expr {$group eq "shared" ? "$unit." : "g_channel\[$group\].$unit."}]
  set largest 0.0
  set farthest none
  set own 0.0
  foreach start $starts {
    set distance [span $start $enable]
    if {![info exists ::port_of($start)] && [string first $prefix [term_name $start]] == 0} {
      set own [expr {max($own, $distance)}]
    } elseif {$distance > $largest} {
      set largest $distance
      set farthest [term_name $start]
    }
  }
  array unset ::path_memo
  set enable_net [$enable getNet]
  lassign [wire_path $enable_net $prefix] path path_start
  if {$path >= 0} {
    set path [expr {$path + [span $net_driver($enable_net) $enable]}]
  } else {
    set path 0.0
    set path_start none
  }
  say [format "  %-7s %-10s %-44s %6d %8.0f %8.0f %8.0f %8.0f  %s, %s" $group [string range $unit 2 end] \
    [regsub {\.u_cell$} $name_of($gate) {}] \
    [llength $starts] $largest $path $own [span $clock_port $pin_of($gate,CLK)] $farthest $path_start]
  lappend wake($group) [list $largest "$name_of($gate) from $farthest"]
  lappend wake_path($group) [list $path "$name_of($gate) from $path_start"]
}
foreach group [lsort [array names wake]] {
  set largest [lindex [lsort -real -decreasing -index 0 $wake($group)] 0]
  set title [expr {$group eq "shared" ? "shared units" : "channel $group"}]
  say [format "  %-14s %2d gates, largest wake %5.0f um (%s)" \
    $title [llength $wake($group)] {*}$largest]
  set longest [lindex [lsort -real -decreasing -index 0 $wake_path($group)] 0]
  say [format "  %-14s %2d gates, longest wake path %5.0f um (%s)" \
    $title [llength $wake_path($group)] {*}$longest]
}

# Unit buses
say ""
say "Buses between units (start point to end point)"
proc centroid {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [where $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
}

# Start and end terms of each side: register Q or D pins, or ports
proc side_terms {side direction} {
  set terms {}
  if {[regexp {^ports (.*)$} $side -> pattern]} {
    set io [expr {$direction eq "start" ? "INPUT" : "OUTPUT"}]
    foreach bterm $::ports {
      if {[regexp $pattern [$bterm getName]] && [$bterm getIoType] eq $io} {
        lappend terms $bterm
      }
    }
    return [lsort -unique $terms]
  }
  lassign $side unit channel filter
  foreach inst $::registers([string trim "$unit $channel"]) {
    if {$filter ne "" && ![string match $filter $::name_of($inst)]} {
      continue
    }
    if {$direction eq "start" && [info exists ::output_of($inst)]} {
      lappend terms $::output_of($inst)
    } elseif {$direction eq "end" && [info exists ::pin_of($inst,D)]} {
      lappend terms $::pin_of($inst,D)
    }
  }
  return $terms
}

set buses {}
foreach channel $channels {
  lappend buses "ch$channel inputs" "ports ^ch${channel}_" "syndrome $channel" "syndrome $channel"
}
foreach channel $channels {
  lappend buses "syndrome $channel" "syndrome $channel" "buffer $channel" "buffer $channel"
}
foreach channel $channels {
  lappend buses "syndrome $channel" "syndrome $channel" "solver" "solver"
}
lappend buses "solver" "solver" "Chien" "chien"
foreach channel $channels {
  set read_side [list buffer $channel "g_channel\\\[$channel\\\].u_buffer.rd_data*"]
  lappend buses "buffer $channel read" $read_side "correction" "correct"
}
lappend buses "correction" "correct" "release" "release"
lappend buses "release" "release" "rel_/sts_ outputs" {ports ^(?:rel|sts)_}

say [format "  %-16s %-18s %6s %8s %8s %10s" from to links "mean um" "max um" "centres um"]
foreach {from_title from to_title to} $buses {
  set starts [side_terms $from start]
  set ends [side_terms $to end]
  if {![llength $starts] || ![llength $ends]} {
    utl::error FLW 811 "Bus $from_title -> $to_title: no start or end points"
  }
  foreach end $ends {
    set wanted($end) 1
  }
  set links {}
  foreach start $starts {
    if {![info exists cone($start)]} {
      set cone($start) [fanout_ends [$start getNet] logic]
    }
    foreach end $cone($start) {
      if {[info exists wanted($end)]} {
        lappend links [list [span $start $end] "[term_name $start] -> [term_name $end]"]
      }
    }
  }
  array unset wanted
  if {![llength $links]} {
    utl::error FLW 812 "Bus $from_title -> $to_title has no connection"
  }
  set total 0.0
  set largest 0.0
  foreach link $links {
    set total [expr {$total + [lindex $link 0]}]
    set largest [expr {max($largest, [lindex $link 0])}]
  }
  lassign [centroid $starts] x1 y1
  lassign [centroid $ends] x2 y2
  say [format "  %-16s %-18s %6d %8.0f %8.0f %10.0f" $from_title $to_title [llength $links] \
    [expr {$total / [llength $links]}] $largest [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# Spares and decaps
# Distances are taken from a 20 um grid of the cells that hold logic, to the centre of each group.
say ""
if {[llength $spares]} {
  foreach inst $spares {
    set master [[$inst getMaster] getName]
    dict incr spare_masters $master
    regexp {^(spare_[^_]+_[^_]+)_} $name_of($inst) -> group
    lassign [$inst getLocation] x y
    dict lappend spare_groups $group [list $x $y]
  }
  set centres {}
  dict for {group points} $spare_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    lappend centres [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $group]
  }
  set step 20.0
  foreach inst $logic_cells {
    lassign [$inst getLocation] x y
    set grid([expr {round($x / $dbu / $step)}],[expr {round($y / $dbu / $step)}]) 1
  }
  set farthest {0 none}
  foreach point [array names grid] {
    lassign [split $point ,] column row
    set x [expr {$column * $step}]
    set y [expr {$row * $step}]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre spare_x spare_y
      set nearest [expr {min($nearest, abs($x - $spare_x) + abs($y - $spare_y))}]
    }
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest "($x $y)"]
    }
  }
  say "Spares: [dict size $spare_groups] groups, [llength $spares] cells"
  dict for {master number} $spare_masters {
    say [format "  %-22s %5d" $master $number]
  }
  say [format "  largest distance from logic to its nearest group %.0f um, at %s" {*}$farthest]
} else {
  say "Spares: none"
}
if {[llength $decaps]} {
  set area 0.0
  foreach inst $decaps {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  say [format "Decaps: %d cells, %.0f um2" [llength $decaps] $area]
} else {
  say "Decaps: none"
}
say [format "Measured in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# Limits
proc limit {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  if {![string is double -strict $::env($variable)]} {
    utl::error FLW 814 "$variable is not a number: $::env($variable)"
  }
  incr ::checked
  return $::env($variable)
}

set checked 0
set misses {}
set limit [limit MEASURES_MAX_READ_UM]
if {$limit ne ""} {
  foreach channel $channels {
    foreach pair $measure(read,$channel) {
      if {[lindex $pair 0] > $limit} {
        lappend misses [format "read register %.0f um from its pin (limit %s um): %s" \
          [lindex $pair 0] $limit [lindex $pair 1]]
      }
    }
  }
}
set limit [limit MEASURES_MAX_OUTPUT_UM]
if {$limit ne ""} {
  foreach pair $outputs_measured {
    if {[lindex $pair 0] > $limit} {
      lappend misses [format "output register %.0f um from its port (limit %s um): %s" \
        [lindex $pair 0] $limit [lindex $pair 1]]
    }
  }
  foreach name $logic_ports {
    lappend misses "output $name is driven through logic"
  }
}
set limit [limit MEASURES_MAX_WAKE_UM]
if {$limit ne ""} {
  foreach channel $channels {
    if {![info exists wake($channel)]} {
      utl::error FLW 813 "Channel $channel has no clock gate of clk"
    }
    foreach pair $wake($channel) {
      if {[lindex $pair 0] > $limit} {
        lappend misses [format "wake term %.0f um from its gate (limit %s um): %s" \
          [lindex $pair 0] $limit [lindex $pair 1]]
      }
    }
    foreach pair $wake_path($channel) {
      if {[lindex $pair 0] > $limit} {
        lappend misses [format "wake path of %.0f um to its gate (limit %s um): %s" \
          [lindex $pair 0] $limit [lindex $pair 1]]
      }
    }
  }
}
if {$checked} {
  say ""
  foreach miss $misses {
    say "MISS $miss"
  }
  if {[llength $misses]} {
    say "MEASURES FAIL ([llength $misses] misses)"
    close $report
    exit 1
  }
  say "MEASURES PASS"
}
close $report
