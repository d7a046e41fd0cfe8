# ==============================================================================
#  handoff_netlist.tcl : hierarchical netlist of the top, linked in sta
# ==============================================================================

# Usage: sta -no_init -exit flow/handoff_netlist.tcl, with HANDOFF_TOP_NETLIST,
# HANDOFF_PARTITION_NETLIST, HANDOFF_DIR, HANDOFF_SCRATCH and PLATFORM_DIR.
# Exits 1 when the netlist does not link from the cell and SRAM Liberty alone.

set top_netlist       $::env(HANDOFF_TOP_NETLIST)
set partition_netlist $::env(HANDOFF_PARTITION_NETLIST)
set out               $::env(HANDOFF_DIR)
set platform          $::env(PLATFORM_DIR)
set top       fde_top
set partition fde_antenna

proc fail {message} {
  puts "handoff_netlist: FAIL $message"
  exit 1
}

# ------------------------------------------------------------------------------
#  Both levels in one file
# ------------------------------------------------------------------------------

set hierarchical $out/${top}_hier.v
set stream [open $hierarchical w]
puts $stream "// $top with $partition inside: written by flow/handoff_netlist.tcl from the"
puts $stream "// routed netlists of both levels. Standard cells and SRAMs link from Liberty."
foreach file [list $partition_netlist $top_netlist] {
  set source [open $file]
  fcopy $source $stream
  close $source
}
close $stream

# ------------------------------------------------------------------------------
#  Link against Liberty
# ------------------------------------------------------------------------------

# The slow corner stands for all three, since only the cell names matter here.
source [file join [file dirname [info script]] handoff_libraries.tcl]
suppress_msg 1212
foreach file [handoff_libraries $platform SS $::env(HANDOFF_SCRATCH)] {
  read_liberty $file
}

read_verilog $hierarchical
if {![link_design $top]} {
  fail "$hierarchical does not link"
}

# Every partition must be a module of the netlist, not a black box, and every
# leaf must have a Liberty view.
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition} {
    if {[$cell is_leaf]} {
      fail "[get_full_name $cell] is a black box"
    }
    lappend instances [get_full_name $cell]
  }
}
set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [[$cell cell] liberty_cell] eq "NULL"} {
    lappend unbound "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unbound]} {
  fail "[llength $unbound] instances without a Liberty view, first [lindex $unbound 0]"
}
if {[llength $instances] == 0} {
  fail "no $partition instance in $top"
}
puts "handoff_netlist: [llength [get_cells -hierarchical *]] instances, [llength $instances] of $partition"

# ------------------------------------------------------------------------------
#  Parasitics by instance
# ------------------------------------------------------------------------------

set stream [open $out/spef_instances.txt w]
puts $stream "# SPEF file of each corner and the instances it is read for (read_spef -path)"
puts $stream [format "%-28s %s" "${top}_<corner>.spef" "(top level)"]
puts $stream [format "%-28s %s" "${partition}_<corner>.spef" [join [lsort $instances] " "]]
close $stream
puts "handoff_netlist: PASS $hierarchical links, [llength $instances] $partition instances"
