# ==============================================================================
#  eco_place.tcl : legal sites for ECO cells among the 1.0 fill
# ==============================================================================

# Fillers give way in a window around each new cell, every other cell stays
# locked, and the fillers that still fit are put back under their names.
set removed_fill {}
proc clear_fill {insts} {
  global block dbu removed_fill
  set margin_x [expr {round(4.0 * $dbu)}]
  set margin_y [expr {round(1.2 * $dbu)}]
  set boxes {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $margin_x}] [expr {$y - $margin_y}] \
                        [expr {$x + $margin_x}] [expr {$y + $margin_y}]]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}

proc legalize {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A filler returns under its 1.0 name wherever no new cell took its sites.
proc restore_fill {added} {
  global block removed_fill
  set occupied {}
  foreach inst $added {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach fill $removed_fill {
    lassign $fill name master x y orient
    set master [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        lassign $span a b
        if {$x < $b && $x1 > $a} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  global_connect
  return $restored
}
