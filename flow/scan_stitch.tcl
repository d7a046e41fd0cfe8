# ==============================================================================
#  scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

load_stage 4_global
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8

# ------------------------------------------------------------------------------
#  Procedures
# ------------------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that clocks it.
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq "unknown"} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [$inst findITerm CLK]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [$inst findITerm A]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Vertical strips from east to west, walked up and down in turn. A strip of
# 4 um balances the runs along a strip against the steps across it at the
# flop density of both levels.
proc serpentine {insts} {
  global block dbu
  set east  [[$block getDieArea] xMax]
  set strip [expr {round(4.0 * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {($east - $x) / $strip}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  # lsort is a merge sort and keeps the order along the strip.
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $order {lindex $item 2}]
}

# The port leaves the net it shares with the tie cell of the RTL, and a tie
# cell left without loads goes with its net. A net that keeps the port's name
# is renamed, because the writer would confuse it with the port.
proc free_port {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[$net getName] eq [$bterm getName]} {
    $net rename "tie_[$net getId]"
  }
  if {[llength [$net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  require [expr {$net eq "NULL"}] "net $name exists already"
  return [odb::dbNet_create $block $name]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Joins the flops from the head net to the output port, which moves onto the
# last flop's output net.
proc stitch {name head flops port} {
  global chain_report
  set net $head
  set wire 0
  lassign [center [lindex $flops 0]] last_x last_y
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    lassign [center $flop] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set net [output_net $flop]
  }
  free_port $port
  $port connect $net

  lappend chain_report [list $name [llength $flops] $wire [lindex $flops 0] [lindex $flops end] $head]
}

# Cuts one domain's flops into equal pieces along the serpentine.
proc pieces {flops count} {
  set total [llength $flops]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set next  [expr {($i + 1) * $total / $count}]
    lappend result [lrange $flops $first [expr {$next - 1}]]
  }
  return $result
}

# ------------------------------------------------------------------------------
#  Scan flops by domain
# ------------------------------------------------------------------------------

# The swap left synchronizer stages as plain flops, so none of them is in the
# list. The name patterns guard the rule should a synchronizer ever be swapped.
set domains [dict create]
foreach inst [masters_named SDFH*] {
  set name [$inst getName]
  require [expr {![string match *u_reset_* $name] && ![string match *u_sync_* $name]}] \
    "synchronizer flop $name is a scan flop"
  require [expr {[[$inst findITerm SI] getNet] eq "NULL"}] "$name is stitched already"
  set root [clock_root [$inst findITerm CLK]]
  require [expr {$root in {clk_core clk_cfg}}] "$name is clocked from $root"
  dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
  puts "scan: [llength [dict get $domains $root]] flops on $root"
}

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------

# A partition's chains run from its scan_in to its scan_out ports. At the top
# the RTL already runs scan_in through partitions 0 to 3, so each core chain
# starts on partition 3's scan_out, and the clk_cfg flops get the chain of
# their own that the asynchronous domains need.
set heads {}
set tails {}
for {set c 0} {$c < $chain_count} {incr c} {
  set port [$block findBTerm "scan_in\[$c\]"]
  require [expr {$port ne "NULL"}] "port scan_in\[$c\] is missing"
  if {$level eq "fde_top"} {
    set pin [[$block findInst u_antenna3] findITerm "scan_out\[$c\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [new_net "chain_3_top\[$c\]"]
      $pin connect $net
    }
  } else {
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [new_net [$port getName]]
      $port connect $net
    }
    foreach load [$net getITerms] {
      if {[regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        set net [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  lappend heads $net
  set port [$block findBTerm "scan_out\[$c\]"]
  require [expr {$port ne "NULL"}] "port scan_out\[$c\] is missing"
  lappend tails $port
}

# scan_cfg_in and scan_cfg_out serve the clk_cfg chain. Where the netlist
# lacks them they are made here and placed on the south edge beside scan_in.
proc cfg_port {name direction} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return $bterm
  }
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL

  set model [lindex [[$block findBTerm {scan_in[7]}] getBPins] 0]
  set box   [$model getBBox]
  set layer [[lindex [$model getBoxes] 0] getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set step  [expr {2 * [$layer getPitch]}]
  set taken {}
  foreach other [$block getBTerms] {
    foreach bpin [$other getBPins] {
      set other_box [$bpin getBBox]
      if {[$other_box yMin] == [$box yMin]} {
        lappend taken [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
      }
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  for {set k 1} {$k < 200} {incr k} {
    set candidate [expr {$x + $k * $step}]
    set clear 1
    foreach used $taken {
      if {abs($used - $candidate) < $step} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
  }
  require $clear "no free place on the south edge for $name"
  set dbu [$block getDbUnitsPerMicron]
  place_pin -pin_name $name -layer [$layer getName] \
    -location [list [expr {double($candidate) / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
  puts "scan: port $name added on [$layer getName]"
  return $bterm
}

# ------------------------------------------------------------------------------
#  Stitch
# ------------------------------------------------------------------------------

set chain_report {}
set core [serpentine [dict get $domains clk_core]]
set c 0
foreach piece [pieces $core $chain_count] {
  stitch "scan_chain_$c" [lindex $heads $c] $piece [lindex $tails $c]
  incr c
}

if {[dict exists $domains clk_cfg]} {
  require [expr {$level eq "fde_top"}] "clk_cfg flops inside the partition"
  set cfg_in  [cfg_port scan_cfg_in INPUT]
  set cfg_out [cfg_port scan_cfg_out OUTPUT]
  stitch scan_chain_cfg [$cfg_in getNet] [serpentine [dict get $domains clk_cfg]] $cfg_out
}
global_connect

# ------------------------------------------------------------------------------
#  Trace
# ------------------------------------------------------------------------------

# Every chain is walked again from its head through the SI pins, so that a
# branch, a loop or a flop left out stops the stage.
set visited 0
foreach entry $chain_report {
  lassign $entry name length wire first last head
  set net $head
  set count 0
  set root ""
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    require [expr {[llength $next] == 1}] "$name branches at net [$net getName]"
    set flop [lindex $next 0]
    set flop_root [clock_root [$flop findITerm CLK]]
    if {$root eq ""} {
      set root $flop_root
    }
    require [expr {$flop_root eq $root}] "$name mixes $root and $flop_root"
    incr count
    require [expr {$count <= $length}] "$name loops"
    set net [[$flop findITerm QN] getNet]
  }
  require [expr {$count == $length}] "$name holds $count flops, $length stitched"
  incr visited $count
}
set all [llength [masters_named SDFH*]]
require [expr {$visited == $all}] "$visited of $all scan flops are on a chain"

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

# The shift simulation reads the chain lengths from this file.
set report [open $build/scan_chains.txt w]
puts $report [format "%-16s %7s %10s  %s" chain flops wire_um "first and last flop"]
set lengths {}
foreach entry $chain_report {
  lassign $entry name length wire first last
  lappend lengths $length
  puts $report [format "%-16s %7d %10.1f  %s %s" $name $length [expr {double($wire) / $dbu}] \
    [$first getName] [$last getName]]
}
close $report
puts "scan: [llength $chain_report] chains, $visited flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"

save_stage 4_stitch
