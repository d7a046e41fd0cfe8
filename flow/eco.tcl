# ==============================================================================
#  eco.tcl : antenna-enable logic added to the routed 1.0 top
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START)
read_sdc $sdc_file
set_parasitics
set_dont_use [get_lib_cells $::env(DONT_USE)]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $build/estimate_nets.tcl
source $project/flow/eco_place.tcl

# Every cell and net of 1.0, so that the changes can be counted
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# ------------------------------------------------------------------------------
#  Registers of 1.0 by name
# ------------------------------------------------------------------------------

# Synthesis appends the flop type to every register name after a '$'.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0 && [string match {*DF*} [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc register {name} {
  global registers
  require [dict exists $registers $name] "no register $name in the 1.0 top"
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  require [expr {$net ne "NULL"}] "[$inst getName]/$pin is not connected"
  return $net
}

proc qn {name} {
  return [pin_net [register $name] QN]
}

proc d {name} {
  return [pin_net [register $name] D]
}

# The port's smp_ready reaches the pin through buffers only. The net behind
# them carries smp_ready for the port and for the west-edge register.
proc ready_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    require [expr {$driver ne "NULL"}] "no driver found behind $port"
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# The partition's seq_transform pin hangs on buffers behind the inverter of
# the transform flop's output. The first of those buffers is returned.
proc command_load {partition flag} {
  set net [[$partition findITerm seq_transform] getNet]
  set first ""
  while {1} {
    set driver [$net getFirstOutput]
    require [expr {$driver ne "NULL"}] "no driver behind [$partition getName]/seq_transform"
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set first [$inst findITerm A]
    set net [$first getNet]
  }
  require [expr {$first ne "" && [[$inst findITerm A] getNet] eq $flag}] \
    "[$partition getName]/seq_transform is not buffered from the transform flag"
  return $first
}

# ------------------------------------------------------------------------------
#  New registers, named as synthesis of the revised RTL names them
# ------------------------------------------------------------------------------

set file [open $build/1_synth.v]
set synthesized [read $file]
close $file

set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set flops {}
set new_flop {}
# Partition 3 takes no second fill, so synthesis keeps no dropped flag for it.
foreach {group count} {u_regs.antenna_enable 4 u_sequencer.mask 4 u_sequencer.unsampled 4
                       u_sequencer.orphan 4 u_sequencer.dropped 3 u_sequencer.cut 4} {
  for {set bit 0} {$bit < $count} {incr bit} {
    set prefix "$group\\\[$bit\\\]"
    require [regexp "\\\\($prefix\\\$\\S+)" $synthesized -> name] "no register $group\[$bit\] in $build/1_synth.v"
    # The database keeps the brackets of a flattened name escaped.
    set name [string map {\[ \\[ \] \\]} $name]
    set inst [odb::dbInst_create $block $flop_master $name]
    set net  [odb::dbNet_create $block "${name}_QN"]
    [$inst findITerm QN] connect $net
    lappend flops $inst
    dict set new_flop $group $bit $inst
  }
}
require [regexp {\\(u_sequencer\.flush_pending_q\$\S+)} $synthesized -> name] \
  "no register u_sequencer.flush_pending_q in $build/1_synth.v"
set pending_copy [odb::dbInst_create $block $flop_master $name]
[$pending_copy findITerm QN] connect [odb::dbNet_create $block "${name}_QN"]
lappend flops $pending_copy

# Copies of the mask flops drive the smp_ready gates at the west edge. They
# share the mask flops' D net, so equivalence takes them as clones.
set port_copies {}
for {set bit 0} {$bit < 4} {incr bit} {
  set name "u_sequencer.mask_port\\\[$bit\\\]"
  set inst [odb::dbInst_create $block $flop_master $name]
  [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_QN"]
  lappend flops $inst
  lappend port_copies $inst
}

# ------------------------------------------------------------------------------
#  Nets that the ECO logic reads and writes
# ------------------------------------------------------------------------------

# Inputs take a 1.0 net. An output either feeds a register's D pin, which
# leaves its old D net, or takes over every load of a 1.0 net.
set inputs  {}
set to_pin  {}
set replace {}

dict set inputs core_reset_n   [qn core_reset]
dict set inputs request_seen_n [qn u_regs.u_sync_req.stage2]
dict set inputs armed_n        [qn u_regs.armed]
dict set inputs acknowledge_n  [qn u_regs.acknowledge]
dict set inputs write_enable_n [qn u_cfg_port.hold_we]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set inputs "address_n\[$bit\]" [qn "u_cfg_port.hold_addr\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set enable    [dict get $new_flop u_regs.antenna_enable $bit]
  set mask      [dict get $new_flop u_sequencer.mask $bit]
  set unsampled [dict get $new_flop u_sequencer.unsampled $bit]
  set orphan    [dict get $new_flop u_sequencer.orphan $bit]
  set cut       [dict get $new_flop u_sequencer.cut $bit]
  dict set inputs "write_data_n\[$bit\]" [qn "u_cfg_port.hold_wdata\[$bit\]"]
  dict set inputs "enable_n\[$bit\]"     [pin_net $enable QN]
  dict set inputs "mask_n\[$bit\]"       [pin_net $mask QN]
  dict set inputs "mask_port_n\[$bit\]"  [pin_net [lindex $port_copies $bit] QN]
  dict set to_pin "enable_next\[$bit\]"  [$enable findITerm D]
  dict set to_pin "mask_next\[$bit\]"    [$mask findITerm D]

  set read [register "u_regs.read_data\[$bit\]"]
  dict set inputs "read_next\[$bit\]"     [pin_net $read D]
  dict set to_pin "read_next_eco\[$bit\]" [$read findITerm D]

  dict set inputs "ready\[$bit\]"         [ready_net "smp_ready\[$bit\]"]
  dict set replace "ready_eco\[$bit\]"    [ready_net "smp_ready\[$bit\]"]

  dict set inputs "fill_n\[$bit\]"   [qn "u_sequencer.cur_fill\[$bit\]"]
  if {$bit < 3} {
    dict set inputs "second_n\[$bit\]" [qn "u_sequencer.cur_second\[$bit\]"]
  }

  set partition [$block findInst u_antenna$bit]
  require [expr {$partition ne "NULL"}] "no partition u_antenna$bit"
  dict set inputs "partition_valid\[$bit\]"     [pin_net $partition smp_valid]
  dict set to_pin "partition_valid_eco\[$bit\]" [$partition findITerm smp_valid]
  dict set inputs "partition_ready\[$bit\]"     [pin_net $partition smp_ready]

  dict set inputs "first_n\[$bit\]"        [qn "u_sequencer.cur_first\[$bit\]"]
  dict set inputs "sample_valid_n\[$bit\]" [qn "g_sample\[$bit\].u_skid.main_valid"]
  dict set inputs "unsampled_n\[$bit\]"    [pin_net $unsampled QN]
  dict set inputs "orphan_n\[$bit\]"       [pin_net $orphan QN]
  dict set to_pin "unsampled_next\[$bit\]" [$unsampled findITerm D]
  dict set to_pin "orphan_next\[$bit\]"    [$orphan findITerm D]
  if {$bit < 3} {
    set dropped [dict get $new_flop u_sequencer.dropped $bit]
    dict set inputs "dropped_n\[$bit\]"    [pin_net $dropped QN]
    dict set to_pin "dropped_next\[$bit\]" [$dropped findITerm D]
  }
  dict set inputs "cut_n\[$bit\]"    [pin_net $cut QN]
  dict set to_pin "cut_next\[$bit\]" [$cut findITerm D]

  # Every functional reader of the fill and transform flags takes the
  # masked flag. The transform flop also holds the partition's transform
  # command, whose buffers keep the raw flag.
  dict set replace "fill_live_n\[$bit\]" [qn "u_sequencer.cur_fill\[$bit\]"]
  set transform [qn "u_sequencer.cur_transform\[$bit\]"]
  dict set inputs "transform_n\[$bit\]"       $transform
  dict set replace "transform_live_n\[$bit\]" $transform
  dict set to_pin "command\[$bit\]" [command_load $partition $transform]
}
dict set inputs first_valid_n [qn u_sequencer.first_valid]
dict set inputs start_pulse_n [qn u_sequencer.start_pulse]
dict set inputs start_next    [d u_sequencer.start_pulse]
dict set inputs allow_n   [qn u_sequencer.allow]
dict set inputs started_n [qn u_sequencer.started]

foreach {name register} {flush u_regs.flush weights_valid u_sequencer.weights_valid
                         restarting u_sequencer.restarting} {
  set inst [register $register]
  dict set inputs "${name}_next"     [pin_net $inst D]
  dict set to_pin "${name}_next_eco" [$inst findITerm D]
}
set pending [register u_sequencer.flush_pending]
dict set inputs flush_pending_n      [pin_net $pending QN]
dict set inputs flush_pending_q_n    [pin_net $pending_copy QN]
dict set to_pin flush_pending_q_next [$pending_copy findITerm D]

foreach row $estimate_nets {
  lassign $row bit antenna name
  set net [$block findNet $name]
  require [expr {$net ne "NULL"}] "no estimate net $name"
  dict set inputs "estimate\[$bit\]"      $net
  dict set replace "estimate_eco\[$bit\]" $net
}

# ------------------------------------------------------------------------------
#  ECO logic cells
# ------------------------------------------------------------------------------

# The mapped netlist has one cell a statement: MASTER NAME (.PIN(NET), ...);
set file [open $build/eco_logic.v]
set netlist [read $file]
close $file
set body [string range $netlist [string first ");" $netlist] end]

set outputs {}
dict for {port pin} $to_pin {
  dict set outputs $port 1
}
dict for {port net} $replace {
  dict set outputs $port 1
}

# An output that equals one of the inputs is written as an assignment. One
# that equals the very net it would replace leaves that net as it is.
set aliases {}
foreach {statement target source} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $body] {
  require [dict exists $inputs $source] "ECO output $target is assigned from $source, not an input"
  if {[dict exists $replace $target] && [dict get $replace $target] eq [dict get $inputs $source]} {
    dict unset replace $target
  } else {
    dict set aliases $target [dict get $inputs $source]
  }
  dict unset outputs $target
}

# Output nets first, so that the loads move before the logic reads the old net.
set logic_nets {}
proc logic_net {name} {
  global block logic_nets inputs outputs aliases
  if {[dict exists $logic_nets $name]} {
    return [dict get $logic_nets $name]
  }
  if {[dict exists $aliases $name]} {
    set net [dict get $aliases $name]
  } elseif {[dict exists $inputs $name] && ![dict exists $outputs $name]} {
    set net [dict get $inputs $name]
  } else {
    set net [odb::dbNet_create $block "eco_ant_en.[string map {\[ _ \] {}} $name]"]
    require [expr {$net ne "NULL"}] "net for $name could not be made"
  }
  dict set logic_nets $name $net
  return $net
}

dict for {port iterm} $to_pin {
  set net [logic_net $port]
  $iterm disconnect
  $iterm connect $net
}
# Scan links stay on the raw net: an SI pin, or a buffer chain that ends only
# on SI pins.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match HB* $master]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load getIoType] eq "INPUT" && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

dict for {port old} $replace {
  set net [logic_net $port]
  foreach iterm [$old getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![scan_only $iterm]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  require [expr {[llength [$old getBTerms]] == 0}] "[$old getName] drives a port"
}

set logic {}
set count 0
foreach {statement master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_[RL])\s+(\S+)\s*\(([^;]*)\);} $body] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_ant_en.cell$count"]
  require [expr {$inst ne "NULL"}] "no master $master"
  foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]+)\)} $pins] {
    [$inst findITerm $pin] connect [logic_net [string trim $net]]
  }
  lappend logic $inst
  incr count
}
puts "eco: $count logic cells, [llength $flops] registers"
for {set bit 0} {$bit < 4} {incr bit} {
  set mask_d [[[dict get $new_flop u_sequencer.mask $bit] findITerm D] getNet]
  [[lindex $port_copies $bit] findITerm D] connect $mask_d
}

# Every output of the logic must have been driven.
dict for {port flag} $outputs {
  set net [logic_net $port]
  require [expr {[$net getFirstOutput] ne "NULL"}] "ECO output $port is not driven"
}

# ------------------------------------------------------------------------------
#  Placement beside the loads
# ------------------------------------------------------------------------------

set new_insts [concat $flops $logic]
set fixed_points {}
set neighbours {}
foreach inst $new_insts {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[dict exists $start_insts [$peer getName]]} {
        set box [$other getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend others $peer
      }
    }
  }
  dict set fixed_points $inst $points
  dict set neighbours $inst $others
}

# Each cell goes to the mean of its 1.0 neighbours and of the new cells it
# meets, a few rounds, so that logic between new cells settles between them.
set position {}
foreach inst $new_insts {
  dict set position $inst {0 0}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach point [dict get $fixed_points $inst] {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
      incr n
    }
    # A cell beside 1.0 cells stays among them: a gate that takes over a
    # port's net must not drift toward the mask flops that feed it.
    if {$n > 0} {
      dict set position $inst [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
      continue
    }
    foreach peer [dict get $neighbours $inst] {
      if {$round == 0 && [llength [dict get $fixed_points $peer]] == 0} {
        continue
      }
      lassign [dict get $position $peer] px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
      incr n
    }
    if {$n > 0} {
      dict set position $inst [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
    }
  }
}
# Each port copy of the mask sits at the smp_ready gate that it feeds.
foreach inst $port_copies {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      dict set position $inst [dict get $position [$iterm getInst]]
      break
    }
  }
}

# A cell that lands on a partition or an SRAM goes to its nearest edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clearance [expr {round(2.0 * $dbu)}]
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      set moves [list [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + $clearance}] $y] \
                      [list $x [expr {$y0 - $clearance}]] [list $x [expr {$y1 + $clearance}]]]
      set best [lindex [lsort -real -index 2 [lmap move $moves {
        lassign $move mx my
        list $mx $my [expr {abs($mx - $x) + abs($my - $y)}]
      }]] 0]
      lassign $best x y
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
#  Clock leaves
# ------------------------------------------------------------------------------

# New registers hang on the nearest leaf of clk_core's ungated tree within the
# tree's 15 um rule, or get a leaf buffer of their own from that leaf's parent.
set leaves {}
dict for {name inst} $registers {
  if {[string match *u_lane* $name] || [string match u_cfg_port* $name]
      || [string match *cfg_reset* $name] || [string match u_reset_* $name]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  set driver [$clock getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    dict set leaves [$driver getInst] $clock
  }
}
require [expr {[dict size $leaves] > 0}] "no clk_core leaf found"

set own_distance 15.0
set own_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set own 0
foreach inst $flops {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  dict for {buffer net} $leaves {
    lassign [$buffer getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best_distance <= $own_distance} {
    [$inst findITerm CLK] connect [dict get $leaves $best]
    puts [format "eco: %s on leaf %s, %.1f um" [$inst getName] [$best getName] $best_distance]
    continue
  }
  set buffer [odb::dbInst_create $block $own_master clkbuf_eco_$own]
  set net [odb::dbNet_create $block clknet_eco_$own]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm CLK] connect $net
  $buffer setLocation [expr {$x - [$own_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  puts [format "eco: %s on leaf buffer clkbuf_eco_%d, %.1f um from %s" \
    [$inst getName] $own $best_distance [$best getName]]
  incr own
}

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

# Each new flop goes into the top chain just ahead of the nearest clk_core
# scan flop, and takes that flop's scan enable.
proc chain_of {inst} {
  for {set step 0} {$step < 5000} {incr step} {
    # Breadth-first through buffers from the flop's output to the next SI
    set frontier [list [[$inst findITerm QN] getNet]]
    set next ""
    while {$next eq "" && [llength $frontier] > 0} {
      set following {}
      foreach net $frontier {
        foreach bterm [$net getBTerms] {
          if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
            return $index
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set master [[[$iterm getInst] getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          } elseif {[string match BUF* $master] || [string match HB* $master]} {
            lappend following [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set frontier $following
    }
    require [expr {$next ne ""}] "chain through [$inst getName] ends"
    set inst $next
  }
  error "chain from [$inst getName] does not end"
}

# Only flops on the ungated clk_core tree qualify: a lane flop behind its
# clock gate is clocked 70 ps later at FF, which the shift path cannot hold.
set leaf_nets {}
dict for {buffer net} $leaves {
  dict set leaf_nets [$net getName] 1
}
foreach inst $flops {
  dict set leaf_nets [[[$inst findITerm CLK] getNet] getName] 1
}
set scan_flops {}
dict for {name inst} $registers {
  if {[string match SDF* [[$inst getMaster] getName]]
      && [dict exists $leaf_nets [[[$inst findITerm CLK] getNet] getName]]} {
    lappend scan_flops $inst
  }
}
set chain_added {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach flop $scan_flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set chain [chain_of $best]
  set si [$best findITerm SI]
  set old [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $old
  $si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict incr chain_added $chain
  lappend scan_flops $inst
  puts [format "eco: %s stitched ahead of %s in scan_chain_%s" [$inst getName] [$best getName] $chain]
}

# The chain report of 1.0 with the new lengths, for the shift simulation
set file [open $::env(ECO_CHAINS)]
set lines [split [string trimright [read $file]] \n]
close $file
set file [open $build/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^scan_chain_(\w+)\s+(\d+)(.*)$} $line -> chain length rest] && [dict exists $chain_added $chain]} {
    set line [format "%-18s %5d%s" scan_chain_$chain [expr {$length + [dict get $chain_added $chain]}] $rest]
  }
  puts $file $line
}
close $file

# ------------------------------------------------------------------------------
#  Legal sites
# ------------------------------------------------------------------------------

puts "eco: [clear_fill $new_insts] fillers cleared for [llength $new_insts] cells"
legalize
check_placement -verbose


# ------------------------------------------------------------------------------
#  Timing of the touched paths
# ------------------------------------------------------------------------------

# The 1.0 wires keep their extracted parasitics. Nets that meet a new cell
# are left out of them and estimated from placement.
proc touched_nets {} {
  global block start_insts
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc annotate {} {
  global build project
  set file [open $build/5_eco_estimated.txt w]
  puts $file [join [dict keys [touched_nets]] \n]
  close $file
  estimate_parasitics -placement
  foreach corner {slow fast} {
    puts [exec python3 $project/flow/eco_spef.py $::env(ECO_SPEF_DIR)/6_final_$corner.spef \
            $build/5_eco_$corner.spef $build/5_eco_estimated.txt]
    read_spef -corner $corner $build/5_eco_$corner.spef
  }
}

annotate
set_propagated_clock [all_clocks]

proc new_pins {} {
  global block start_insts
  set pins {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

proc report_touched {tag} {
  set pins [new_pins]
  foreach {corner check} {slow max fast min} {
    set paths [find_timing_paths -through $pins -path_delay $check -corner $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts [format "eco: %s %s worst %s through new cells at %s: %s ps" $tag \
      [dict get {max setup min hold} $check] [dict get {max setup min hold} $check] $corner $slack]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -through $pins -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -through $pins -path_delay min -corner fast -format full_clock_expanded -digits 1
}
report_touched before_repair

# ------------------------------------------------------------------------------
#  Repair of the touched nets
# ------------------------------------------------------------------------------

# Every net that the ECO does not meet is held, and so is every 1.0 cell
# that drives a touched net, so the repairs can only size new cells and
# buffer touched nets. The new nets' loads reach across the top, the mask
# bits to 36 pins, so they need buffers.
set touched [touched_nets]
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set held_cells {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [dict exists $start_insts [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold is repaired after the route, on extracted wires (flow/eco_hold.tcl):
# placement estimates of the touched nets misread it by tens of ps.
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    require [expr {[dict get $masters $name] eq [[$inst getMaster] getName]}] "the repair resized 1.0 cell $name"
  }
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $inst
  }
}
puts "eco: [clear_fill $added] more fillers cleared for [llength $added] cells"
legalize
check_placement -verbose
annotate
report_touched after_repair

# ------------------------------------------------------------------------------
#  Fill put back
# ------------------------------------------------------------------------------

set restored [restore_fill $added]
puts "eco: $restored of [llength $removed_fill] fillers put back"

# ------------------------------------------------------------------------------
#  Wires of the touched nets
# ------------------------------------------------------------------------------

# Only nets that meet a new cell lose their wires. The route stage holds every
# other wire and connects these again.
set touched [touched_nets]
set file [open $build/5_eco_cells.txt w]
foreach inst $added {
  puts $file [$inst getName]
}
close $file
set file [open $build/5_eco_touched.txt w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "eco: [llength $added] cells added, [dict size $touched] nets to route again"
save_stage 5_eco_edit
write_def $build/5_eco_edit.def
