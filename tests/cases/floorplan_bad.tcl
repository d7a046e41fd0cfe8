# ==============================================================================
#  floorplan_bad.tcl : placed partition with planted floorplan faults
# ==============================================================================
#
#  Writes a copy of the placed partition in which one bank is flipped to MX,
#  which breaks the bank pairs and the pin-edge rule, one pin is moved to the
#  west edge, and one scan flop's SI is cut off its chain. The floorplan check
#  must fail on it.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

set bterm [$block findBTerm smp_valid]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set width [expr {[$box xMax] - [$box xMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer 0 $y0 $width $y1
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
      break
    }
  }
}

write_db $::env(CHECK_BAD_DB)
