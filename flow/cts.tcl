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
#
# The tree builder chose clusters of up to 30 sinks over 50 um for the top's
# gated lane trees, which left 59.7 ps of clock slew at TT against 60. Leaves
# of at most 16 sinks within 40 um keep it near 50.
set trunk {}
if {$level eq "fde_top"} {
  set trunk {-distance_between_buffers 50 -sink_clustering_size 16 -sink_clustering_max_diameter 40}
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
#
# A leaf can still reach a register far from its buffer: one 31 um away,
# u_chinv.g_lane[0].u_lane.load_stage, read 64.2 ps of routed slew at TT on a
# leaf of three registers and a dummy load. A register more than 25 um from its
# leaf buffer gets a leaf buffer of its own beside it, driven from the same
# net as its old leaf buffer, so that it stays at a leaf's depth and the long
# wire ends at a buffer's input instead of a clock pin.
#
# At the top that distance is 15 um. In the release build of the top three
# registers 24 to 26 um from their leaf buffer read 71.3 ps at TT, 36 ps more
# than the buffer's output, on a leaf routed on M2 and M3; every other sink
# from 15 to 25 um lost at most 3 ps. The partition's worst pin read 22.5 ps.
#
# Both apply to both levels: a rebuild of the partition from an empty build
# folder left u_pingpong.out_select[1] on a trunk net, which then also took
# six SRAM clock buffers over 130 um, and it read 64.3 ps at TT.
if {1} {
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

  set own 0
  set own_distance [dict get {fde_antenna 25.0 fde_top 15.0} $level]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set parent [[$leaf findITerm A] getNet]
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"
          || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
      if {$distance <= $own_distance} {
        continue
      }
      set buffer [odb::dbInst_create $block $leaf_master clkbuf_own_$own]
      set net [odb::dbNet_create $block clknet_own_$own]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation [expr {$x - [$leaf_master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      puts [format "cts: %s on a leaf buffer of its own, %.1f um from %s" \
        [$inst getName] $distance [$leaf getName]]
      incr own
    }
  }
  puts "cts: $own registers on leaf buffers of their own"
}

# ------------------------------------------------------------------------------
#  Branch buffers of the gated trees
# ------------------------------------------------------------------------------

# The tree builder left the lane tree's branch buffers beside its root, up to
# 126 um from the leaf buffers they drive. Routed, those nets gave the leaf
# buffers up to 326 ps of input slew at SS (limit 320) and one leaf 120 ps of
# wire delay at FF. A branch buffer of a gated tree that stands more than 30 um
# from the centre of its sinks is moved there, so that the long wire is the
# one ahead of it, which drives a single buffer. The deepest branches move
# first, so that each centre already holds the moved buffers below it. The
# tree's dummy loads on such a net move with its buffer. The partition's
# gated trees are left as they are.
proc clock_gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc clock_depth {inst} {
  set depth 0
  while {[string match clkbuf_* [$inst getName]] && $depth < 32} {
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst $driver
    incr depth
  }
  return $depth
}

set branches {}
foreach inst [expr {$level eq "fde_top" ? [$block getInsts] : {}}] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]
      || [string match clkbuf_own_* $name] || ![clock_gated [[$inst findITerm A] getNet]]} {
    continue
  }
  lappend branches [list [clock_depth $inst] $inst]
}
set relocated 0
foreach entry [lsort -integer -decreasing -index 0 $branches] {
  set inst [lindex $entry 1]
  set sinks {}
  set dummies {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    if {![string match clkbuf_* [$sink getName]]} {
      set sinks {}
      break
    }
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
  if {$distance <= 30.0} {
    continue
  }
  $inst setLocation $centre_x $centre_y
  foreach dummy $dummies {
    $dummy setLocation $centre_x $centre_y
  }
  puts [format "cts: branch buffer %s moved %.1f um to the centre of its %d sinks" \
    [$inst getName] $distance [llength $sinks]]
  incr relocated
}
puts "cts: $relocated branch buffers of gated trees moved"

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
#  Partition clock pins
# ------------------------------------------------------------------------------

# The macro tree reached each partition's clock pin over some 200 um of bare
# wire (211 ps of slew at SS). Its fixed delay set the partitions' registers
# 50 ps ahead of the top's boundary registers at SS while the two met at FF,
# and cost hold at SS. Each pin now gets a chain of BUFx12 beside it: one to
# drive the pin, and as many more as bring the two sets of registers closest
# at SS and FF together. The partition's views give the mean clock arrival at
# its port registers from its clock pin.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc partition_latency {corner} {
  global partition_master
  set file [open $::env(PARTITION_DIR)/${partition_master}_$corner.clock]
  set fields [read $file]
  close $file
  return [dict get $fields [dict get {slow clock_arrival_max_ps fast clock_arrival_min_ps} $corner]]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# Mean clock arrival of the top's boundary registers less that of the
# partition's port registers, at SS (late) and FF (early), and the larger of
# the two.
proc boundary_distance {clock_pin registers internal} {
  set slow [expr {[mean [lmap pin $registers {get_property $pin arrival_max_rise}]] \
                  - [get_property $clock_pin arrival_max_rise] - [dict get $internal slow]}]
  set fast [expr {[mean [lmap pin $registers {get_property $pin arrival_min_rise}]] \
                  - [get_property $clock_pin arrival_min_rise] - [dict get $internal fast]}]
  return [list [expr {max(abs($slow), abs($fast))}] $slow $fast]
}

if {$level eq "fde_top"} {
  set clock_buffer_cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_R] 0]
  set internal [dict create slow [partition_latency slow] fast [partition_latency fast]]
  set index 0
  foreach partition [get_cells -filter "ref_name == $partition_master"] {
    set name [get_full_name $partition]
    set clock_pin [get_pins $name/clk_core]

    # Top registers on either side of the partition's data ports
    set cells {}
    foreach path [find_timing_paths -from $partition -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach cell [get_cells -quiet -of_objects [get_property $path endpoint]] {
        dict set cells [get_full_name $cell] $cell
      }
    }
    set inputs [get_pins -filter "direction == input" $name/*]
    foreach path [find_timing_paths -to $inputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach cell [get_cells -quiet -of_objects [get_property $path startpoint]] {
        dict set cells [get_full_name $cell] $cell
      }
    }
    dict unset cells $name
    set registers [clock_pins_of [dict values $cells]]
    require [expr {[llength $registers] > 0}] "no boundary registers found for $name"

    # Buffer beside the pin, just outside the partition's nearest edge
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    lassign [[$inst findITerm clk_core] getAvgXY] found x y
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    set gap [expr {round(2.0 * $dbu)}]
    switch $side {
      west  { set x [expr {[$box xMin] - 2 * $gap}] }
      east  { set x [expr {[$box xMax] + $gap}] }
      south { set y [expr {[$box yMin] - 2 * $gap}] }
      north { set y [expr {[$box yMax] + $gap}] }
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $clock_buffer_cell -load_pins $clock_pin -location $location \
      -buffer_name clkbuf_partition_$index -net_name clknet_partition_$index
    estimate_parasitics -placement

    # Buffers are added one at a time while the larger of the two corners'
    # distances between the sets of registers shrinks.
    set error [boundary_distance $clock_pin $registers $internal]
    set added 0
    while {$added < 6} {
      insert_buffer -buffer_cell $clock_buffer_cell -load_pins $clock_pin -location $location \
        -buffer_name clkbuf_partition_${index}_[expr {$added + 1}] \
        -net_name clknet_partition_${index}_[expr {$added + 1}]
      estimate_parasitics -placement
      set trial [boundary_distance $clock_pin $registers $internal]
      if {[lindex $trial 0] >= [lindex $error 0]} {
        set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
        require [expr {[llength $last] == 1 && [get_property $last ref_name] eq "BUFx12_ASAP7_75t_R"}] \
          "no single buffer to take back ahead of $name/clk_core"
        remove_buffers $last
        estimate_parasitics -placement
        break
      }
      set error $trial
      incr added
    }
    lassign $error worst slow fast
    puts [format "cts: %s, %d buffers ahead of the clock pin, top boundary registers %+.1f / %+.1f ps from the partition's port registers at SS / FF" \
      $name [expr {$added + 1}] $slow $fast]
    incr index
  }
  estimate_parasitics -placement
  detailed_placement
}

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

sram_hold_uncertainty
boundary_hold_uncertainty

# The chain's last flop reaches scan_cfg_out with no buffer between.
if {$level eq "fde_top"} {
  puts "cts: [buffer_output_ports] output ports buffered"
  estimate_parasitics -placement
}

# The top's channel nets run a few hundred um to partition pins, whose views
# carry no slew limit, so their wires are cut into buffered pieces.
set wire_limit {}
if {$level eq "fde_top"} {
  set wire_limit {-max_wire_length 100}
}
repair_design {*}$wire_limit
repair_timing -setup -repair_tns 100 -verbose
hold_delay_cells true
repair_timing -hold -hold_margin $hold_margin -verbose
hold_delay_cells false
repair_timing -setup -repair_tns 100 -verbose
if {$level eq "fde_top"} {
  puts "cts: [buffer_output_ports] output ports buffered again"
}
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
