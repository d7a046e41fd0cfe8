# ==============================================================================
#  handoff_lef_check.tcl : hand-off abstract placed against its layout
# ==============================================================================

# Usage: openroad -exit -no_init scripts/handoff_lef_check.tcl, with CHECK_LEF
# (the abstract), CHECK_ODB (the routed top it was written from), LEVEL,
# PROJECT_DIR and PLATFORM_DIR. Exits 1 when any group has a finding.

source $::env(PROJECT_DIR)/flow/common.tcl

set lef_file $::env(CHECK_LEF)
set odb_file $::env(CHECK_ODB)
set failures 0

proc verdict {item findings} {
  global failures
  if {[llength $findings] == 0} {
    puts "handoff_lef_check: PASS  $item"
    return
  }
  incr failures
  puts "handoff_lef_check: FAIL  $item: [llength $findings] findings"
  foreach finding [lrange $findings 0 9] {
    puts "    $finding"
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

proc coords {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# ------------------------------------------------------------------------------
#  Facts of the layout
# ------------------------------------------------------------------------------

# The routed top is read into a database of its own, so that the abstract
# alone fills the session's database.
set layout [odb::dbDatabase_create]
odb::read_db $layout $odb_file
set layout_block [[$layout getChip] getBlock]
set die [coords [$layout_block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set notch {}
foreach obstruction [$layout_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == $die_x1 && [$box yMax] == $die_y1} {
    set notch [coords $box]
  }
}
require [expr {[llength $notch] == 4}] "the layout has no notch obstruction at its north-east corner"

set ports {}
foreach bterm [$layout_block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[coords $box]]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set dbu [expr {double([$layout_block getDbUnitsPerMicron])}]
puts "handoff_lef_check: layout [expr {$die_x1 / $dbu}] x [expr {$die_y1 / $dbu}] um,\
  notch from ([expr {[lindex $notch 0] / $dbu}], [expr {[lindex $notch 1] / $dbu}]), [dict size $ports] ports"

# ------------------------------------------------------------------------------
#  Abstract in a scratch design
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set db   [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster $level]
require [expr {$master ne "NULL"}] "$lef_file defines no macro $level"

# The abstract is placed away from the origin, so that a shape that kept the
# macro's own coordinates would show.
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip scratch]
set offset_x 54000
set offset_y 27000
$block setDieArea [odb::new_Rect 0 0 [expr {$die_x1 + 2 * $offset_x}] [expr {$die_y1 + 2 * $offset_y}]]
set inst [odb::dbInst_create $block $master u_$level]
$inst setOrient R0
$inst setLocation $offset_x $offset_y
$inst setPlacementStatus FIRM

proc placed {rect} {
  return [shift [coords $rect]]
}

proc shift {box} {
  global offset_x offset_y
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $offset_x}] [expr {$y0 + $offset_y}] [expr {$x1 + $offset_x}] [expr {$y1 + $offset_y}]]
}

set placed_notch [shift $notch]
set placed_die   [shift $die]
lassign $placed_notch notch_x0 notch_y0
lassign $placed_die x0 y0 x1 y1
set l_shape [list [list $x0 $y0 $x1 $notch_y0] [list $x0 $notch_y0 $notch_x0 $y1]]
set l_area [expr {[area [lindex $l_shape 0]] + [area [lindex $l_shape 1]]}]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set findings {}
if {[$master getType] ne "BLOCK"} {
  lappend findings "class [$master getType], not BLOCK"
}
if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
  lappend findings "size [$master getWidth] x [$master getHeight] dbu, layout [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}]"
}
if {[coords [$inst getBBox]] ne $placed_die} {
  lappend findings "placed box [coords [$inst getBBox]], expected $placed_die"
}
verdict outline $findings

# ------------------------------------------------------------------------------
#  Notch and obstructions
# ------------------------------------------------------------------------------

# Each obstructed layer must cover the L exactly, with nothing in the notch.
set shapes {}
foreach obstruction [$master getObstructions] {
  dict lappend shapes [[$obstruction getTechLayer] getName] [placed $obstruction]
}
set findings {}
set highest 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $shapes $name]} {
    continue
  }
  set highest [$layer getRoutingLevel]
  set boxes [dict get $shapes $name]
  set covered 0
  foreach box $boxes {
    if {[overlap $box $placed_notch] > 0} {
      lappend findings "$name obstruction $box reaches into the notch"
    }
    foreach part $l_shape {
      incr covered [overlap $box $part]
    }
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      incr covered [expr {-[overlap [lindex $boxes $i] [lindex $boxes $j]]}]
    }
  }
  if {$covered != $l_area} {
    lappend findings "$name obstructions cover $covered of the L's $l_area dbu2"
  }
}
set supply_level 0
dict for {name facts} $ports {
  lassign $facts direction use boxes
  if {$use in {POWER GROUND}} {
    foreach box $boxes {
      set supply_level [expr {max($supply_level, [[$tech findLayer [lindex $box 0]] getRoutingLevel])}]
    }
  }
}
if {$highest != $supply_level} {
  lappend findings "routing layers obstructed up to level $highest, supply pins at level $supply_level"
}
if {[dict size $shapes] == 0} {
  lappend findings "no obstructions"
}
verdict "notch and obstructions" $findings

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# Every port of the layout is a pin of the same direction, use and shapes.
# Signal pins touch the L's outline on a layer the level may route, and
# supply pins lie on the top supply layer only.
set findings {}
set signal_limit [[$tech findLayer $top_layer] getRoutingLevel]
set pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[coords $box]]
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend findings "pin $name is no port of the layout"
  }
}
dict for {name facts} $ports {
  if {![dict exists $pins $name]} {
    lappend findings "port $name has no pin"
    continue
  }
  lassign $facts direction use boxes
  lassign [dict get $pins $name] pin_direction pin_use pin_boxes
  if {$direction ne $pin_direction || $use ne $pin_use} {
    lappend findings "pin $name is $pin_direction $pin_use, port is $direction $use"
  }
  if {$boxes ne $pin_boxes} {
    lappend findings "pin $name shapes differ from the layout's"
  }
  set iterm [$inst findITerm $name]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      set box [placed $geometry]
      if {[overlap $box $placed_notch] > 0} {
        lappend findings "pin $name shape $box lies in the notch"
      }
      if {$use in {POWER GROUND}} {
        if {[$layer getRoutingLevel] != $supply_level} {
          lappend findings "supply pin $name has a shape on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $signal_limit} {
        lappend findings "signal pin $name on [$layer getName], above $top_layer"
      }
      lassign [coords [$iterm getBBox]] bx0 by0 bx1 by1
      set on_edge [expr {$bx0 == $x0 || $by0 == $y0 || $bx1 == $x1 ||
        ($by1 == $y1 && $bx1 <= $notch_x0) || ($by1 == $notch_y0 && $bx0 >= $notch_x0) ||
        ($bx1 == $notch_x0 && $by0 >= $notch_y0)}]
      if {!$on_edge} {
        lappend findings "signal pin $name shape $box does not touch the outline"
      }
    }
  }
}
verdict pins $findings

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "handoff_lef_check: FAIL $lef_file"
  exit 1
}
set supply_layer [[$tech findRoutingLayer $supply_level] getName]
puts "handoff_lef_check: PASS $lef_file, [dict size $pins] pins, supply pins on $supply_layer, notch free on every layer"
