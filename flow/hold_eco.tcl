# ==============================================================================
#  hold_eco.tcl : hold buffers on the routed top's last hold misses
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set ::clock_tree_built 1
load_stage 6_final
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc hold_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc setup_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# ------------------------------------------------------------------------------
#  Misses
# ------------------------------------------------------------------------------

# Hold repair at global route keeps 20 ps, and the routed clock tree can still
# take a scan link below zero at FF. Each endpoint within the margin on the
# extracted layout gets one hold buffer beside its pin.
set margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 3}]
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_cells -quiet -of_objects $pin] ne ""} {
    lappend ends $pin
  }
}
puts [format "hold_eco: %d endpoints within %.1f ps, setup %.2f ps at SS, hold %.2f ps at FF" \
  [llength $ends] $margin [setup_worst] [hold_worst]]
if {[llength $ends] == 0} {
  exit
}
require [expr {[llength $ends] <= 20}] "[llength $ends] hold misses are too many for an ECO"

# ------------------------------------------------------------------------------
#  Buffers
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

set touched {}
set buffers {}
set index 0
foreach pin $ends {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  set load [[sta::sta_to_db_pin $pin] getNet]
  set buffer NULL
  foreach iterm [$load getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  require [expr {$buffer ne "NULL" && [[$buffer getMaster] getName] eq "BUFx2_ASAP7_75t_R"}] \
    "no hold buffer drives [get_full_name $pin]"
  lappend touched [[$buffer findITerm A] getNet] $load
  dict set buffers [$buffer getName] 1
  puts "hold_eco: [$buffer getName] before [get_full_name $pin]"
  incr index
}

# Only the new buffers move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $buffers [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
#  Route and fill
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc $build/6_hold_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set markers 0
if {[file exists $build/6_hold_eco_drc.rpt]} {
  set file [open $build/6_hold_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "hold_eco: $markers router violations"
require [expr {$markers == 0}] "the ECO route left $markers violations"
require [expr {[check_antennas] == 0}] "antenna violations after the ECO route"

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
#  Database, layout, netlist and parasitics
# ------------------------------------------------------------------------------

write_final_views
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts [format "hold_eco: %d hold buffers, setup %.2f ps at SS, hold %.2f ps at FF" \
  $index [setup_worst] [hold_worst]]
