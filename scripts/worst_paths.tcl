# Worst paths by class on a routed layout, for one mode and corner

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# Constraints
# The port budgets ask for register clock arrivals, so the tree counts as built.
set ::clock_tree_built 1
source $::env(PATHS_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Once the SDC has asked for clock arrivals, the timer keeps each net's reduced model and a
# later set_load does not reach it. Reading the parasitics again brings the loads in.
read_spef $::env(PATHS_SPEF)

# Classes
set side $::env(PATHS_SIDE)
set gate_cell $::env(PATHS_GATE_CELL)
set sram_cell $::env(PATHS_SRAM_CELL)
set classes {crossing reset clock_gate sram_in sram_out input output internal}

proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_property [[$pin instance] cell] name]
}

# A bound between the two clocks marks a crossing. The rst_n bound stays within clk, so it
# counts with the resets.
proc path_class {end start launch capture} {
  set finish [$end pin]
  if {[$end is_path_delay] && $launch ne $capture} {
    return crossing
  }
  if {[$end check_role] in {recovery removal} || [$end is_path_delay]} {
    return reset
  }
  if {[$end is_gated_clock] || [pin_cell $finish] eq $::gate_cell} {
    return clock_gate
  }
  if {[pin_cell $finish] eq $::sram_cell} {
    return sram_in
  }
  if {[pin_cell $start] eq $::sram_cell} {
    return sram_out
  }
  if {[$start is_top_level_port] && ![$finish is_top_level_port]} {
    return input
  }
  if {[$finish is_top_level_port] && ![$start is_top_level_port]} {
    return output
  }
  if {![$start is_top_level_port] && ![$finish is_top_level_port]} {
    return internal
  }
  return ""
}

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "none" : [get_name $clock]}
}

# Every endpoint, once in each of its path groups
set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "no constrained path found"
}
set found [dict create]
foreach class $classes {
  dict set found $class {}
}
set stray 0
foreach end $ends {
  set start [get_property $end startpoint]
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [$end target_clk]]
  set class [path_class $end $start $launch $capture]
  if {$class eq ""} {
    puts "Unclassified path: [get_full_name $start] to [get_full_name [$end pin]]"
    incr stray
    continue
  }
  dict lappend found $class [list [$end slack] $start [$end pin] [$end check_role] $launch $capture \
    [$end is_path_delay] $end]
}
if {$stray} {
  error "$stray paths fit no class"
}

# Distance in microns that the data covers, pin to pin
# The path lists its pins from the endpoint back through the launch clock, so the walk stops at
# the startpoint.
proc span {end start} {
  set length 0.0
  set previous ""
  foreach pin [[$end path] pins] {
    set here [sta::pin_location $pin]
    if {$previous ne ""} {
      lassign $here x y
      lassign $previous last_x last_y
      set length [expr {$length + 1e6 * (abs($x - $last_x) + abs($y - $last_y))}]
    }
    if {$pin eq $start} {
      return $length
    }
    set previous $here
  }
  error "[get_full_name $start] is not on its own path"
}

# Worst three of each class
# A new search frees the path ends, so their spans are taken before any report.
set worst {}
foreach class $classes {
  set paths [lsort -real -index 0 [dict get $found $class]]
  dict set worst $class [lmap path [lrange $paths 0 2] {
    linsert $path end [span [lindex $path end] [lindex $path 1]]
  }]
  dict set found $class [llength $paths]
}

# Table and full reports
# A register start is given as its output pin, so the report goes through it.
set table [open $::env(PATHS_OUT)/classes.tsv w]
set reports $::env(PATHS_OUT)/paths.rpt
close [open $reports w]
foreach class $classes {
  puts $table [join [list count $class [dict get $found $class]] \t]
  foreach path [dict get $worst $class] {
    lassign $path slack start finish role launch capture bounded end length
    puts $table [join [list path $class [format %.4f [expr {$slack * 1e9}]] [get_full_name $start] \
      [get_full_name $finish] $role $launch $capture $bounded [format %.0f $length]] \t]
    set marker [open $reports a]
    puts $marker "CLASS $class"
    close $marker
    set from [expr {[$start is_top_level_port] ? "-from" : "-through"}]
    report_checks -path_delay $side $from $start -to $finish -format full -fields {input_pins} -digits 4 >> $reports
  }
}
close $table
puts "Worst paths written to $::env(PATHS_OUT)"
