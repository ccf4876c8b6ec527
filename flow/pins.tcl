# Ports on the edges that face their neighbours

set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Free spans beside the SRAMs
# The SRAMs sit flush in the corners, so the stream pins go into the centre gap
# between them and the west pins between the two rows.
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set gap_lx [expr {$core_lx + $sram_width}]
set gap_ux [expr {$core_ux - $sram_width}]
set side_ly [expr {$core_ly + $sram_height + 40.0}]
set side_uy [expr {$core_uy - $sram_height - 40.0}]

# Ports by edge, in placement order
set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^ch[0-3]_} $name]} {
    lappend north $name
  } elseif {[regexp {^(rel|sts)_} $name]} {
    lappend south $name
  } elseif {[regexp {^(ahb_|irq$|clk$|hclk$|rst_n$|hresetn$|scan_|test_mode$)} $name]} {
    lappend west $name
  } else {
    utl::error FLP 911 "Port $name has no edge"
  }
}

# Channel by channel on the north edge, release before status on the south,
# and the fabric ports above the core clock, reset and scan ports on the west.
set north [lsort -dictionary $north]
set south [concat [lsort -dictionary [lsearch -all -inline $south rel_*]] \
  [lsort -dictionary [lsearch -all -inline $south sts_*]]]
set west_order {clk rst_n test_mode scan_en scan_in* scan_out* hclk hresetn irq ahb_*}
set ordered {}
foreach pattern $west_order {
  lappend ordered {*}[lsort -dictionary [lsearch -all -inline -glob $west $pattern]]
}
set west $ordered

# Pins evenly spread over a span, on whole tracks
# Spacing is at most four tracks and the row is centred in the span.
proc place_row {pins layer edge low high pitch fixed} {
  set count [llength $pins]
  set step [expr {min(4, int(0.8 * ($high - $low) / $count / $pitch))}]
  if {$step < 1} {
    utl::error FLP 912 "$count pins do not fit on the $edge edge"
  }
  set length [expr {($count - 1) * $step * $pitch}]
  set start [expr {$pitch * round((($low + $high) / 2.0 - $length / 2.0) / $pitch)}]
  set index 0
  foreach pin $pins {
    set position [expr {$start + $index * $step * $pitch}]
    if {$edge in {north south}} {
      place_pin -pin_name $pin -layer $layer -location [list $position $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $position] -force_to_die_boundary
    }
    incr index
  }
  puts [format "%-5s %3d pins on %s from %.2f to %.2f, every %d tracks" $edge $count $layer \
    $start [expr {$start + $length}] $step]
}

place_row $north Metal4 north $gap_lx $gap_ux 0.48 $die_uy
place_row $south Metal4 south $gap_lx $gap_ux 0.48 $die_ly
place_row $west Metal3 west $side_ly $side_uy 0.42 $die_lx
