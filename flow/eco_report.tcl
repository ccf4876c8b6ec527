# ECO report from the change list and the timing before and after
# Usage: tclsh flow/eco_report.tcl FOLDER MODES. The stage fails on any miss left after the ECO.

lassign $argv folder modes

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $lines {}]
}

# Timing lines: state mode corner setup WNS ends hold WNS ends max_slew N max_capacitance N max_fanout N
set timing [dict create]
foreach state {before after} {
  foreach line [read_lines $folder/$state/timing.txt] {
    if {[llength $line] != 15 || [lindex $line 0] ne $state} {
      puts stderr "eco_report: cannot read '$line' in $folder/$state/timing.txt"
      exit 1
    }
    dict set timing [lrange $line 1 2] $state [lrange $line 3 end]
  }
}

if {[dict size $timing] != 2 * $modes} {
  puts stderr "eco_report: [dict size $timing] modes and corners timed, $modes modes at two corners expected"
  exit 1
}

set changes [read_lines $folder/eco_changes.rpt]
set counts [dict create]
foreach line $changes {
  dict incr counts "[lindex $line 0] [lindex $line 3]"
}

set summary {}
lappend summary "Changed cells: [llength $changes]"
foreach key [lsort [dict keys $counts]] {
  lappend summary [format "  %-8s %-24s %5d" {*}$key [dict get $counts $key]]
}
lappend summary ""
lappend summary "Worst slack in ns (failing ends) at the sign-off's parasitics"
lappend summary [format "%-8s %-6s %14s %14s %14s %14s %14s %14s" mode corner "setup before" "setup after" \
  "hold before" "hold after" "limits before" "limits after"]
set misses 0
dict for {key states} $timing {
  if {![dict exists $states before] || ![dict exists $states after]} {
    puts stderr "eco_report: [join $key { }] was not timed both before and after"
    exit 1
  }
  set row [list {*}$key]
  foreach check {setup hold} {
    foreach state {before after} {
      set values [dict get $states $state]
      set index [lsearch -exact $values $check]
      lappend row [format "%9.3f (%d)" [lindex $values $index+1] [lindex $values $index+2]]
      if {$state eq "after" && ([lindex $values $index+1] < 0 || [lindex $values $index+2] > 0)} {
        incr misses
      }
    }
  }
  foreach state {before after} {
    set limits 0
    foreach {kind count} [lrange [dict get $states $state] 6 end] {
      incr limits $count
    }
    lappend row $limits
    if {$state eq "after" && $limits > 0} {
      incr misses
    }
  }
  lappend summary [format "%-8s %-6s %14s %14s %14s %14s %14s %14s" {*}$row]
}
lappend summary "limits: pins over the slew, capacitance or fanout limit"

set file [open $folder/eco.rpt w]
puts $file "Timing ECO\n"
puts $file [join $summary \n]
puts $file "\nChanges (kind, instance, old master, new master, x and y in um)"
puts $file [join $changes \n]
close $file

puts [join $summary \n]
if {$misses} {
  puts stderr "eco_report: $misses checks still fail after the ECO"
  exit 1
}
