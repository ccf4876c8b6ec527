# Buffer SRAMs in the four corners

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# SRAMs by channel
# The channel is the first index in the instance path (u_buffer2, g_channel[2]).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    if {![regexp {(\d+)} [$inst getName] -> channel]} {
      utl::error FLP 901 "No channel index in SRAM instance [$inst getName]"
    }
    dict set srams $channel $inst
  }
}
if {[lsort [dict keys $srams]] ne {0 1 2 3}} {
  utl::error FLP 902 "Expected the SRAMs of channels 0 to 3, found [dict keys $srams]"
}

# Corners
# Pins lie on the bottom edge of the SRAM, so the north row stays R0 and the
# south row is mirrored (MX) to face its pins north, towards the logic.
set master [[dict get $srams 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set halo 40.0
set corners [dict create \
  0 [list $core_lx [expr {$core_uy - $height}] R0] \
  1 [list [expr {$core_ux - $width}] [expr {$core_uy - $height}] R0] \
  2 [list $core_lx $core_ly MX] \
  3 [list [expr {$core_ux - $width}] $core_ly MX]]

dict for {channel inst} $srams {
  lassign [dict get $corners $channel] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM ch%d %s at (%.2f %.2f) to (%.2f %.2f) %s" $channel [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]

  # Halo on the pin side, kept free of cells
  if {$orientation eq "R0"} {
    set halo_ly [expr {[$box yMin] - [ord::microns_to_dbu $halo]}]
    set halo_uy [$box yMin]
  } else {
    set halo_ly [$box yMax]
    set halo_uy [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
  }
  set blockage [odb::dbBlockage_create $block [$box xMin] $halo_ly [$box xMax] $halo_uy]
  puts [format "  halo blockage (%.2f %.2f) to (%.2f %.2f)" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $halo_ly] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns $halo_uy]]
}
