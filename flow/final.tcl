# ==============================================================================
#  final.tcl : fill, final database, netlist and parasitics
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

# The top's routed database passes an ECO stage first.
set ::clock_tree_built 1
# The top is finished from its ECO stage, or from its routed database when
# FINAL_SOURCE says so.
set source [expr {$level eq "fde_top" ? "5_eco" : "5_route"}]
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
  set source $::env(FINAL_SOURCE)
}
load_stage $source
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break the spacing
# to wires already on M1.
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
write_sdc $build/6_final.sdc

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

report_clock_skew
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
