# ==============================================================================
#  route.tcl : global route with repair and antennas, detailed route
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc report_stage {} {
  report_clock_skew
  report_checks -path_delay max -corner slow -format slack_only
  report_checks -path_delay min -corner fast -format slack_only
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_design_area
}

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

if {$step eq "global"} {
  load_stage 5_cts
  set_propagated_clock [all_clocks]

  pin_access
  if {[catch {
    global_route \
      -congestion_iterations 50 \
      -congestion_report_file $build/5_grt_congestion.rpt \
      -verbose
  } message]} {
    save_stage 5_grt_failed
    puts "ERROR: global route left overflow: $message"
    exit 1
  }

  # The constraints are read again on the routed estimate, so that the port
  # budgets count from the registers nearest the mean arrival on real wires.
  estimate_parasitics -global_routing
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  report_stage

  # Electrical repair. The extracted wires load the nets up to half again as
  # much as the global route's estimate, so slew and capacitance are repaired
  # with margin here, where buffers still cost no detailed route.
  set wire_limit {}
  if {$level eq "fde_top"} {
    set wire_limit {-max_wire_length 100}
  }
  repair_design -slew_margin 40 -cap_margin 20 {*}$wire_limit
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_grt_congestion_design.rpt

  # Setup and hold repair. Extracted setup came out 33 ps worse than the
  # global route's estimate, hence the setup margin.
  set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 50}]
  set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 20}]
  estimate_parasitics -global_routing
  sram_hold_uncertainty
  boundary_hold_uncertainty
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  hold_delay_cells true
  repair_timing -hold -hold_margin $hold_margin -verbose
  hold_delay_cells false
  if {$level eq "fde_top"} {
    puts "route: [buffer_output_ports] output ports buffered again"
  }
  global_connect
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_grt_congestion_timing.rpt

  # Antennas
  if {[check_antennas -report_file $build/5_grt_antennas.rpt]} {
    repair_antennas -iterations 5 -ratio_margin 30
    global_connect
    check_placement -verbose
  }
  require [expr {[check_antennas -report_file $build/5_grt_antennas.rpt] == 0}] \
    "antenna violations remain after repair"

  estimate_parasitics -global_routing
  report_stage
  puts [format "route: setup slack at global route %.1f ps" [worst_setup]]

  save_stage 5_grt
  exit
}

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

load_stage 5_grt
set_propagated_clock [all_clocks]
require [grt::have_routes] "5_grt.odb holds no global routes"

# Detailed routing starts only on a placement that nearly meets setup, since
# routing adds little slack and repairs after it cost another route. Set
# ROUTE_ANYWAY to route a design that misses by more.
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again on the routed estimate, as at global route.
# Read once at loading, with ideal clocks, they left the top's gate 36 ps
# below the global route stage's own figure for the same database.
set limit -30.0
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set slack [worst_setup]
puts [format "route: setup slack %.1f ps before detailed route, limit %.1f ps" $slack $limit]
require [expr {$slack >= $limit || [info exists ::env(ROUTE_ANYWAY)]}] \
  "setup misses by more than [expr {-$limit}] ps at global route"

detailed_route \
  -output_drc $build/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Antennas
set rounds 0
while {[check_antennas -report_file $build/5_route_antennas.rpt] && $rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  detailed_route \
    -output_drc $build/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  incr rounds
}

set markers 0
if {[file exists $build/5_route_drc.rpt]} {
  set file [open $build/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $markers router violations"
report_design_area

save_stage 5_route
require [expr {$markers == 0}] "detailed route left $markers violations"
require [expr {[check_antennas] == 0}] "antenna violations remain after detailed route"
