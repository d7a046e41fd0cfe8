# ==============================================================================
#  handoff_liberty_check.tcl : top timing models against the netlist ports
# ==============================================================================

# Usage: sta -no_init -exit scripts/handoff_liberty_check.tcl, with HANDOFF_DIR
# (fde_top_<corner>.lib, fde_top_hier.v and fde_top.lef), CHECK_SCRATCH and
# PLATFORM_DIR. Exits 1 when a model lacks a port, names one the netlist
# lacks, gives a port another direction or has no arc at a synchronous port.

set handoff  $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set top fde_top

proc fail {message} {
  puts "handoff_liberty_check: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] .. flow handoff_libraries.tcl]
suppress_msg 1212
foreach file [handoff_libraries $platform SS $::env(CHECK_SCRATCH)] {
  read_liberty $file
}

# ------------------------------------------------------------------------------
#  Ports of the netlist
# ------------------------------------------------------------------------------

read_verilog $handoff/${top}_hier.v
if {![link_design $top]} {
  fail "${top}_hier.v does not link"
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# write_timing_model keeps the supply ports as plain inputs without arcs. They
# are accepted where the hand-off LEF makes them supply pins.
set stream [open $handoff/$top.lef]
set lef [read $stream]
close $stream
set supplies {}
foreach {- name} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (?:POWER|GROUND) ;} $lef] {
  dict set supplies $name 1
}
if {[dict size $supplies] == 0} {
  fail "$top.lef has no supply pins"
}

# ------------------------------------------------------------------------------
#  Each corner's model
# ------------------------------------------------------------------------------

foreach corner {slow typical fast} {
  set file $handoff/${top}_$corner.lib
  if {![file readable $file]} {
    fail "missing $file"
  }
  read_liberty $file
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {[llength $cell] != 1} {
    fail "$file has no cell $top"
  }

  set pins {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {![$pin is_bus] && [get_property $pin direction] ni {power ground}} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  set findings {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend findings "port $name is missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend findings "port $name is [dict get $pins $name], the netlist's is $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name] && ![dict exists $supplies $name]} {
      lappend findings "pin $name is no port of the netlist"
    }
  }

  # Every signal port except the asynchronous resets must take part in an arc.
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    foreach port [list [$arcs from] [$arcs to]] {
      if {$port ne "NULL"} {
        dict set timed [$port name] 1
      }
    }
  }
  foreach name [dict keys $ports] {
    if {![string match rst_* $name] && ![dict exists $timed $name]} {
      lappend findings "port $name has no arc"
    }
  }

  if {[llength $findings]} {
    puts "handoff_liberty_check: FAIL $file: [llength $findings] findings"
    foreach finding [lrange $findings 0 9] {
      puts "    $finding"
    }
    exit 1
  }
  puts "handoff_liberty_check: PASS $file, [dict size $pins] pins"
}
