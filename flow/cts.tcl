# ==============================================================================
#  cts.tcl : clock tree, port budgets on the tree, repair
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

load_stage 4_place
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at 19, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that drive their inputs, which costs hold
# buffers at every SRAM pin. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend sram_clocks $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# At the top the register tree spans the L, and its branch points stand up to
# 90 um from their leaves in the channels, which made some leaves 130 ps late.
# Buffers every 50 um along the trunk keep those branches in step.
set trunk {}
if {$level eq "fde_top"} {
  set trunk {-distance_between_buffers 50}
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  {*}$trunk \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Registers left on trunk nets
# ------------------------------------------------------------------------------

# The tree builder can leave a register on a trunk net beside its leaf buffers,
# where it sees the trunk's whole wire. At the top two such clock pins reached
# 190 ps of slew at TT, against 60 ps. Each is moved to the nearest leaf buffer
# of the same net, which also puts it at a leaf's depth.
if {$level eq "fde_top"} {
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set leaves {}
    set strays {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend strays $iterm
      }
    }
    foreach iterm $strays {
      lassign [[$iterm getInst] getLocation] x y
      set best NULL
      set best_distance inf
      foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best ne "NULL"} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
      }
    }
  }
  puts "cts: $moved register clock pins moved from trunk nets to leaf nets"
}

# ------------------------------------------------------------------------------
#  SRAMs on the register tree
# ------------------------------------------------------------------------------

# Nets below a clock net that drive register clock pins, found through the
# tree's buffers. Clock gates end the walk, since they start trees of their
# own. The tree's dummy loads and a partition's clock pin, which sits a whole
# insertion delay ahead of the registers, are no registers.
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUFx* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# A macro clock pin loads a net like fifty register clock pins (25 fF), so
# each SRAM gets a buffer of its own beside its pins, driven from the net
# ahead of the nearest leaf buffer. It then sits at a leaf's depth.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set pins_of {}
foreach {iterm name} $sram_clocks {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
  dict set root_of [[$iterm getInst] getName] $name
}

set index 0
dict for {name pins} $pins_of {
  set root [$block findNet [dict get $root_of $name]]
  set macro [$block findInst $name]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best NULL
  set best_distance inf
  foreach leaf [register_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    foreach iterm $pins {
      $iterm connect $root
    }
    puts "cts: $name on $root, which has no tree"
    continue
  }
  set parent [[[$best getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # The pins face west on R0 and east on MY; the buffer goes just outside.
  set box [$macro getBBox]
  set offset [expr {round(3.0 * $dbu)}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set bx [expr {[$box xMin] - $offset - [$clock_buffer getWidth]}]
  } else {
    set bx [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s from %s through %s, leaf buffer %.1f um away" \
    $name [$parent getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
repair_clock_nets
estimate_parasitics -placement

set_placement_padding -global -left 0 -right 0
detailed_placement

# ------------------------------------------------------------------------------
#  Port budgets on the tree
# ------------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# Setup is judged at SS and hold at FF. The hold margin covers the few
# picoseconds that hold inside the partition loses in flat timing at the top.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 15}]

# The top's channel nets run a few hundred um to partition pins, whose views
# carry no slew limit, so their wires are cut into buffered pieces.
set wire_limit {}
if {$level eq "fde_top"} {
  set wire_limit {-max_wire_length 100}
}
repair_design {*}$wire_limit
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -repair_tns 100 -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage 5_cts
