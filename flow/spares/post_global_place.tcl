# Fences removed, pin registers released, and spare cells in a grid

set block [ord::get_db_block]

# The unit fences served global placement only
foreach name {syndrome_0 syndrome_1 syndrome_2 syndrome_3 correction} {
  set group [$block findGroup $name]
  set region [$block findRegion $name]
  if {$group eq "NULL" || $region eq "NULL"} {
    utl::error FLP 981 "The fence $name of unit_regions.tcl is missing"
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Chien fence and input buffers as in release 2.0
source [file join [file dirname [info script]] .. p8 port_buffers.tcl]

# The wake logic's nets apart from the units' own loads, while it is still held
source [file join [file dirname [info script]] wake_nets.tcl]

# Registers, clock gates and wake logic that unit_regions.tcl held at their places may now be
# legalized
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Held registers, gates and wake logic released: $released"

# Timing-driven placement strings dozens of rebuffer cells along the reset network to the
# registers held at the die's edges, up to 78 in a row from the reset bypass to the release
# outputs. Those chains go, and repair builds the network's buffer tree again.
set reset_buffers {}
set pending {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    lappend pending [$reset getNet]
  }
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match rebuffer* [$inst getName]]} {
      lappend reset_buffers [$inst getName]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
puts "Rebuffer cells removed from the reset network: [llength $reset_buffers]"

# The input buffers at their pins keep their size
# Without the chains, repair would size the buffers of test_mode and hresetn up to drive the
# reset networks, and their input capacitance would pass 10 fF. It buffers behind them instead.
set held 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr held
    }
  }
}
puts "Input buffers held at their size: $held"

source [file join [file dirname [info script]] spare_cells.tcl]
