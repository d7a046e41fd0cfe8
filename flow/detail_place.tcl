# ==============================================================================
#  detail_place.tcl : electrical and setup repair, legal placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

load_stage 4_stitch
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

repair_design
global_connect

# ------------------------------------------------------------------------------
#  Legalize
# ------------------------------------------------------------------------------

detailed_placement

# ------------------------------------------------------------------------------
#  Setup repair
# ------------------------------------------------------------------------------

# Sizing and LVT swaps close most of the placed paths here, so that the clock
# tree starts from a placement that meets setup.
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
  puts "timing: corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage 4_place
