# ==============================================================================
#  layout_boxes.tcl : outline, macros, cells and pins of a level as text
# ==============================================================================
#
#  LAYOUT_DB=X.odb LAYOUT_BOXES=X.txt openroad -exit -no_init scripts/layout_boxes.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc emit {kind box} {
  global out
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit macro [$inst getBBox]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    emit tap [$inst getBBox]
  } elseif {![$master isFiller]} {
    emit cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    emit blockage [$blockage getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit pin $box
    }
  }
}
close $out
