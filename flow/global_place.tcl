# ==============================================================================
#  global_place.tcl : timing-driven global placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

load_stage 3_scan

# ------------------------------------------------------------------------------
#  Buffering
# ------------------------------------------------------------------------------

# The synthesis buffer chains go, the ports get buffers of their own, and
# every net is buffered by gain ahead of placement. Without the gain trees the
# placer's own repair strings the scan enable (3,500 loads) into one chain of
# forty buffers, 1.6 ns long.
remove_buffers
buffer_ports
repair_design -pre_placement -buffer_gain 4.0
global_connect

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

# The placer spreads logic to 60% locally, which leaves room for the tree,
# the repair buffers and the hold buffers at the SRAM pins.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60

# The timing-driven placer keeps the buffers of its own repair, which join the
# supplies here.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage 4_global
