# ==============================================================================
#  handoff_lef.tcl : LEF abstract of the L-shaped top
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set out_file $::env(HANDOFF_DIR)/$level.lef

read_db $::env(HANDOFF_TOP)/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# ------------------------------------------------------------------------------
#  Outline and notch
# ------------------------------------------------------------------------------

# The notch is the obstruction that the floorplan put on M1 in the die's
# north-east corner. The abstract covers the rest of the box, the L, as a
# south band and a north-west block.
set die [$block getDieArea]
require [expr {[$die xMin] == 0 && [$die yMin] == 0}] "the die does not start at the origin"
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1" &&
      [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
require [expr {[llength $notch] == 2}] "no notch obstruction on M1 at the die's north-east corner"
lassign $notch notch_x notch_y
require [expr {$notch_x > [$die xMin] && $notch_y > [$die yMin]}] "the notch covers the whole die"

set outline [list \
  "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um $notch_y]" \
  "[um [$die xMin]] [um $notch_y] [um $notch_x] [um [$die yMax]]"]
puts "handoff_lef: outline [um [$die dx]] x [um [$die dy]] um, notch from ([um $notch_x], [um $notch_y])"

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

set pins {}
set supply_layers {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set text "  PIN [$bterm getName]\n"
  append text "    DIRECTION [$bterm getIoType] ;\n"
  append text "    USE [$bterm getSigType] ;\n"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    set layers {}
    foreach box [$bpin getBoxes] {
      dict lappend layers [[$box getTechLayer] getName] [rect $box]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
      incr shapes
    }
    append text "    PORT\n"
    dict for {layer boxes} $layers {
      append text "      LAYER $layer ;\n"
      foreach box $boxes {
        append text "        RECT $box ;\n"
      }
    }
    append text "    END\n"
  }
  require [expr {$shapes > 0}] "port [$bterm getName] has no pin shape"
  append text "  END [$bterm getName]\n"
  append pins $text
}
require [expr {[dict size $supply_layers] > 0}] "no supply pins"

# ------------------------------------------------------------------------------
#  Obstructions
# ------------------------------------------------------------------------------

# Every routing layer up to the supply pins' is blocked over the L and left
# free in the notch. V9 and Pad stay open for the bumps above the supply pins.
set highest 0
foreach name [dict keys $supply_layers] {
  set highest [expr {max($highest, [[$tech findLayer $name] getRoutingLevel])}]
}
set obstructions ""
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $highest} {
    continue
  }
  append obstructions "    LAYER [$layer getName] ;\n"
  foreach box $outline {
    append obstructions "      RECT $box ;\n"
  }
}

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------

set stream [open $out_file w]
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $stream "MACRO $level"
puts $stream "  CLASS BLOCK ;"
puts $stream "  FOREIGN $level 0 0 ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts -nonewline $stream $pins
puts $stream "  OBS"
puts -nonewline $stream $obstructions
puts $stream "  END"
puts $stream "END $level\n"
puts $stream "END LIBRARY"
close $stream
puts "handoff_lef: wrote $out_file with [llength [$block getBTerms]] pins"
