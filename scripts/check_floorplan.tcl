# ==============================================================================
#  check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================
#
#  openroad -exit -no_init scripts/check_floorplan.tcl
#    CHECK_LEVEL  fde_antenna or fde_top
#    CHECK_DB     placed database
#    CHECK_FLOW   flow settings file holding the level's top routing layer
#    CHECK_CHAINS 1 once the chains are stitched

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set settings $::env(CHECK_FLOW)
set stitched [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

# The 54% utilization target is the partition's; the top's is only reported.
# The outlines were frozen with the RTL (Specification, section 8.1).
set targets [dict get {
  fde_antenna {outline {143.370 143.370} utilization 54.0 channel 12.0 halo 2.0 top_layer M6 chains 8}
  fde_top     {outline {476.280 317.520} utilization {}   channel 12.0 halo 2.0 top_layer M7 chains 8}
} $level]
dict with targets {}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

lassign $outline outline_w outline_h
verdict outline [expr {abs($die_w - $outline_w) < 0.001 && abs($die_h - $outline_h) < 0.001}] \
  [format "%.3f x %.3f um (frozen %.3f x %.3f um)" $die_w $die_h $outline_w $outline_h]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------------------

# Standard cells with taps, plus macros, over the core area.
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "fde_top"} {
  set notch_area [expr {$die_w / 3.0 * $die_h / 2.0}]
  set core_area [expr {$core_area - $notch_area}]
}
set percent [expr {100.0 * $used / $core_area}]
if {$utilization eq ""} {
  puts [format "INFO  %-22s %.1f%% of %.0f um2, partitions counted as macros" utilization $percent $core_area]
} else {
  verdict utilization [expr {$percent <= $utilization}] \
    [format "%.1f%% of %.0f um2 (target at most %.1f%%)" $percent $core_area $utilization]
}

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------

# No standard cell inside a macro's halo.
set halo_dbu [expr {round($halo * $dbu)}]
set intruders 0
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_dbu + 1}] [expr {$y0 - $halo_dbu + 1}] \
                    [expr {$x1 + $halo_dbu - 1}] [expr {$y1 + $halo_dbu - 1}]]
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[overlap $keepout [box_of $cell]]} {
      incr intruders
    }
  }
}
verdict keepout_halo [expr {$intruders == 0}] "$intruders cells within ${halo} um of a macro"

if {$level eq "fde_top"} {
  # The demapper's corner is blocked for placement and for every routing layer.
  set notch [list [expr {round(2.0 * $die_w / 3.0 * $dbu)}] [expr {round($die_h / 2.0 * $dbu)}] \
                  [$die xMax] [$die yMax]]
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1]
        && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
      set placement_blocked 1
    }
  }
  verdict notch_placement $placement_blocked "hard placement blockage over the notch"

  set layers_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1]
        && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
      lappend layers_blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch $layers_blocked [$layer getName]] < 0} {
      lappend missing [$layer getName]
    }
  }
  verdict notch_layers [expr {[llength $missing] == 0}] "routing layers not blocked: [join $missing]"

  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlap $notch [list {*}[[$row getBBox] ll] {*}[[$row getBBox] ur]]]} {
      incr rows_inside
    }
  }
  verdict notch_rows [expr {$rows_inside == 0}] "$rows_inside rows reach into the notch"
}

# ------------------------------------------------------------------------------
#  Pin sides
# ------------------------------------------------------------------------------

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return [lindex $boxes 0]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

set wrong_side {}
set unplaced {}
set high_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  if {[layer_number $layer] > [layer_number $top_layer]} {
    lappend high_layer $name
  }
  set x [um [expr {($x0 + $x1) / 2}]]
  set y [um [expr {($y0 + $y1) / 2}]]
  if {$level eq "fde_antenna"} {
    set ok [expr {abs($x - $die_w) < 0.5 && $y <= $die_h / 2.0}]
  } else {
    set notch_x [expr {2.0 * $die_w / 3.0}]
    switch -glob $name {
      smp_*   { set ok [expr {$x < 0.5}] }
      eq_*    { set ok [expr {abs($x - $notch_x) < 0.5 && $y >= $die_h / 2.0}] }
      default { set ok [expr {$y < 0.5}] }
    }
  }
  if {!$ok} {
    lappend wrong_side $name
  }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced: [lrange $unplaced 0 4]"
if {$level eq "fde_antenna"} {
  set rule "east edge, lower half"
} else {
  set rule "smp_ west, eq_ on the notch's inner edge, the rest south"
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] off their side ($rule): [lrange $wrong_side 0 4]"
verdict pin_layers [expr {[llength $high_layer] == 0}] \
  "[llength $high_layer] above $top_layer: [lrange $high_layer 0 4]"

# ------------------------------------------------------------------------------
#  Macro orientation and channels
# ------------------------------------------------------------------------------

# Every macro of either level has its pins on its west edge in R0, so R0 and
# MY are the only orientations that keep the pins on a vertical edge.
set bad_orient {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  if {$level eq "fde_top" && $master eq "fde_antenna"} {
    continue
  }
  if {$orient ni {R0 MY}} {
    lappend bad_orient "[$macro getName]:$orient"
  }
}
verdict macro_orient [expr {[llength $bad_orient] == 0}] "[llength $bad_orient] not R0 or MY: [lrange $bad_orient 0 3]"

if {$level eq "fde_antenna"} {
  # Banks stand in back-to-back pairs: an R0 bank abutted on its east side by
  # an MY bank, so that both pin edges face outward.
  set pairs 0
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
      lappend banks $macro
    }
  }
  foreach west $banks {
    foreach east $banks {
      if {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"
          && [[$west getBBox] xMax] == [[$east getBBox] xMin]
          && [[$west getBBox] yMin] == [[$east getBBox] yMin]} {
        incr pairs
      }
    }
  }
  verdict bank_pairs [expr {$pairs == 4}] "$pairs of 4 back-to-back bank pairs"

  # The strip of one channel width in front of each pin edge holds no macro
  # and stays inside the core, so the pins face logic.
  set channel_dbu [expr {round($channel * $dbu)}]
  set blocked {}
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {[$macro getOrient] eq "MY"} {
      set front [list $x1 $y0 [expr {$x1 + $channel_dbu}] $y1]
    } else {
      set front [list [expr {$x0 - $channel_dbu}] $y0 $x0 $y1]
    }
    # place_macro snaps to the macro's pin grid, which may take up to 0.3 um.
    set snap [expr {round(0.3 * $dbu)}]
    set ok [expr {[lindex $front 0] >= [$core xMin] - $snap && [lindex $front 2] <= [$core xMax] + $snap}]
    foreach other $macros {
      if {$other ne $macro && [overlap $front [box_of $other]]} {
        set ok 0
      }
    }
    if {!$ok} {
      lappend blocked [$macro getName]
    }
  }
  verdict pin_channels [expr {[llength $blocked] == 0}] \
    "[llength $blocked] macros without ${channel} um in front of their pins: [lrange $blocked 0 2]"
} else {
  # Partition orientations of the plan, by square.
  set expected {0 R0 1 MY 2 R0 3 R0}
  set wrong {}
  set boxes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fde_antenna"} {
      continue
    }
    if {[regexp {u_antenna([0-3])} [$macro getName] -> index]} {
      dict set boxes $index [box_of $macro]
      if {[$macro getOrient] ne [dict get $expected $index]} {
        lappend wrong "u_antenna$index:[$macro getOrient]"
      }
    }
  }
  verdict partitions [expr {[dict size $boxes] == 4 && [llength $wrong] == 0}] \
    "[dict size $boxes] of 4 placed, wrong orientation: $wrong"

  # The plain channels between partitions (0 below 3, 3 beside 2) are at most
  # one channel wide, and partition 2 keeps exactly one channel to the notch.
  # The channels around the top-logic square take the extra width of the L
  # and are only reported.
  if {[dict size $boxes] == 4} {
    lassign [dict get $boxes 0] p0x0 p0y0 p0x1 p0y1
    lassign [dict get $boxes 1] p1x0 p1y0 p1x1 p1y1
    lassign [dict get $boxes 2] p2x0 p2y0 p2x1 p2y1
    puts [format "INFO  %-22s west %.2f, east %.2f, north %.2f um" logic_channels \
      [um [expr {$p2x0 - $p0x1}]] [um [expr {$p1x0 - $p2x1}]] [um [expr {$p2y0 - $p1y1}]]]
    set gaps {}
    foreach {a b axis} {0 3 y 3 2 x} {
      lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $b] bx0 by0 bx1 by1
      if {$axis eq "y"} {
        lappend gaps [um [expr {$by0 - $ay1}]]
      } else {
        lappend gaps [um [expr {$bx0 - $ax1}]]
      }
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    verdict channels [expr {$widest <= $channel + 0.01}] \
      "partition gaps [join [lmap g $gaps {format %.2f $g}] {, }] um (at most $channel)"
    lassign [dict get $boxes 2] x0 y0 x1 y1
    set notch_gap [expr {2.0 * $die_w / 3.0 - [um $x1]}]
    verdict notch_channel [expr {abs($notch_gap - $channel) < 0.6}] \
      [format "partition 2 to the notch %.2f um (target %.1f)" $notch_gap $channel]
  }
}

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

set text [read [open $settings]]
set found [regexp "$level (M\[0-9\])" $text -> flow_layer]
verdict flow_top_layer [expr {$found && $flow_layer eq $top_layer}] \
  "flow setting [expr {$found ? $flow_layer : {missing}}] (target $top_layer)"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

# Every flip-flop but those of the synchronizers is a scan flop, and once the
# chains are stitched each scan_in[c] reaches scan_out[c].
set plain {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master] && ![string match *u_reset_* [$inst getName]]
            && ![string match *u_sync_* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_swap [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain: [lrange $plain 0 2]"

set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} {
    incr ports
  }
}
verdict scan_ports [expr {$ports == 2 * $chains}] "$ports scan_in/scan_out bits (target [expr {2 * $chains}])"

# A chain runs from its scan_in port through SI and QN of each flop to its
# scan_out port. From each net the walk follows buffers and inverters (BUF, HB
# and INV cells, which port and repair buffering insert) until it reaches SI
# pins or the port; more than one SI on the way is a broken chain.
proc reach {net port} {
  set flops {}
  set at_port 0
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0 && [llength $seen] < 64} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set at_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
        # A partition's own chains are checked at its level, so the walk
        # goes on from the partition's scan_out of the same chain.
        set output [$inst findITerm "scan_out\[$chain\]"]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $at_port]
}

if {$stitched} {
  set complete 0
  set lengths {}
  set ends {}
  for {set c 0} {$c < $chains} {incr c} {
    lappend ends "scan_in\[$c\]" "scan_out\[$c\]"
  }
  if {$level eq "fde_top"} {
    lappend ends scan_cfg_in scan_cfg_out
    incr chains
  }
  foreach {first port} $ends {
    set net [[$block findBTerm $first] getNet]
    set length 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      lassign [reach $net $port] flops at_port
      if {[llength $flops] == 0 && $at_port} {
        incr complete
        lappend lengths $length
        break
      }
      if {[llength $flops] != 1} {
        break
      }
      incr length
      set net [[[lindex $flops 0] findITerm QN] getNet]
    }
  }
  verdict chains [expr {$complete == $chains}] \
    "$complete of $chains chains run from scan_in to scan_out, lengths $lengths"
} else {
  puts "SKIP  chains                 not stitched at this stage"
}

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
