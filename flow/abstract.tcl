# ==============================================================================
#  abstract.tcl : LEF and per-corner Liberty of the partition
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set view $::env(VIEW)

# The views come from the final database. ABSTRACT_SOURCE = 4_place gives
# early views of the placed partition, with ideal clocks and estimated wires.
set source 6_final
if {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne ""} {
  set source $::env(ABSTRACT_SOURCE)
}
set routed [expr {$source eq "6_final"}]

# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $build/$source.odb
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  exit
}

# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------

# One corner per session: with several loaded, every view would get the slow
# clock-to-output. ABSTRACT_VIEW leaves the driving cell out of the SDC, since
# the model would count it into every arc and the top counts its own driver.
set ::env(ABSTRACT_VIEW) 1
if {$routed} {
  set ::clock_tree_built 1
}
load_stage $source [list $view]

# The port budgets count from the mean clock arrival on the extracted wires,
# so the constraints are read again once the parasitics are in.
if {$routed} {
  read_spef -corner $view $build/6_final_$view.spef
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib
