# ==============================================================================
#  eco.tcl : last repairs on the routed top
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_stage {} {
  report_checks -path_delay max -corner slow -format slack_only
  report_checks -path_delay min -corner fast -format slack_only
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
}

# ------------------------------------------------------------------------------
#  Extracted parasitics
# ------------------------------------------------------------------------------

# The repairs work on the routed wires as sign-off extracts them. Extraction
# drops the router's patches from the block, so it runs in a session of its
# own (ECO_STEP = extract) and the repair session reads its SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_eco_routed.spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco_routed.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_stage

# The global router follows every edit from here, so that only the touched
# nets are routed again.
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------

# Every output port that switches needs a buffer of its own.
puts "eco: [buffer_output_ports] port buffers added"

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# Only new and resized cells may move, so the cells that stay are locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Hold is repaired at SS and FF together. With a 5 ps margin the first ECO
# left -7.8 ps at SS in sign-off on paths it had timed at +5 ps or better, so
# the margin covers that 12.8 ps difference with room.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 20}]
# Setup is repaired first, on the extracted wires, because the input port
# paths into the top's SRAMs read up to 28 ps short at global route on the
# tree with the partitions' clock-pin buffers.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect

foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# A hold buffer that abutted a flop took the access point of its D pin, and
# the router stopped there (DRT-1231). New cells keep a site free on each side.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reroute
# ------------------------------------------------------------------------------

# The wires of every net that meets a new, resized or moved cell are removed,
# and the router connects them again around the rest.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]}]
  if {!$changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to reroute, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin next to a new cell that lost its
# access point, on a net that was not touched. That pin's nets are cleared
# too, and the route starts again; the log names the pins.
set attempts 0
while {[catch {detailed_route -output_drc $build/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  incr attempts
  require [expr {$attempts <= 3 && [string match *DRT-1231* $message]}] "the ECO route stopped: $message"
  set file [open $build/5_eco.log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  set cleared 0
  foreach {line pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    require [expr {$inst ne "NULL"}] "no instance $name for DRT-1231"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  require [expr {$cleared > 0}] "DRT-1231 named no net with wires to clear"
  puts "eco: route stopped on [expr {[llength $pins] / 2}] pins without access, $cleared nets cleared, attempt [expr {$attempts + 1}]"
}

set markers 0
if {[file exists $build/5_eco_drc.rpt]} {
  set file [open $build/5_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $markers router violations"
save_stage 5_eco
require [expr {$markers == 0}] "the ECO route left $markers violations"
require [expr {[check_antennas] == 0}] "antenna violations after the ECO route"
