# Fence removed, and input buffers at their pins

set block [ord::get_db_block]

# The Chien fence served global placement only
set group [$block findGroup chien_array]
set region [$block findRegion chien_array]
if {$group eq "NULL" || $region eq "NULL"} {
  utl::error FLP 961 "The Chien fence of chien_region.tcl is missing"
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Each input's buffer at the core edge next to its pin
# The port net then stays a few microns long, so the Liberty models see the buffer's input and
# not a long wire lumped into the pin. The buffer drives the wire to the logic instead, so it is
# given the drive of the port's own driver. Timing repair after the tree holds it as placed.
set core [$block getCoreArea]
set drive [[ord::get_db] findMaster sg13g2_buf_4]
set margin [ord::microns_to_dbu 2.0]
set moved 0
set inserted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {$name in {clk hclk} || [llength $loads] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width [$drive getWidth]
  set height [$drive getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin] + $margin), [$core xMax] - $margin - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin] + $margin), [$core yMax] - $margin - $height)}]

  # The stock port buffer where it exists, else a new one
  # Placement repair can leave a port net with more than one load, and the stock buffering
  # skips an input that the constraints hold constant.
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    $buffer swapMaster $drive
    incr moved
  } else {
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name pin_buffer -net_name pin_net]
    set buffer [$block findInst [get_full_name $buffer]]
    puts "Input $name: [llength $loads] loads, buffer [$buffer getName] inserted"
    incr inserted
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "Input buffers moved to their pins: $moved, inserted there: $inserted"
