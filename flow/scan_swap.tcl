# ==============================================================================
#  scan_swap.tcl : replace plain flops by scan flops in place
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

load_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------

# scan_replace crashes on this platform, so the database is edited directly.
# DFFHQNx<n> and SDFHx<n> share D, CLK and QN and both invert, so each flop
# keeps its name and nets and gains SE on the scan enable. SI stays open for the
# chain stitching after placement. Flops with an asynchronous clear (the reset
# synchronizers) have no scan twin and stay out, and so do the stages of the
# data synchronizers (instances u_sync_*), to keep chains off their first stage.
set scan_enable [[$block findBTerm scan_en] getNet]
require [expr {$scan_enable ne "NULL"}] "port scan_en has no net"

set exclude {*u_sync_*}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $name -> drive vt]} {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  require [expr {$scan_master ne "NULL"}] "no scan twin for $name"

  # swapMaster refuses masters with more pins, so the flop is rebuilt under
  # its own name on the same nets.
  set flop [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $flop]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set plain [llength [masters_named DFFHQNx*]]
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer flops kept, $plain DFFHQN left"
require [expr {$plain == $kept}] "plain flops remain outside the synchronizers"

save_stage 3_scan
