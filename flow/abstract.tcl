# ==============================================================================
#  abstract.tcl : LEF and per-corner Liberty of the placed partition
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set view $::env(VIEW)

# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $build/4_place.odb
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
load_stage 4_place [list $view]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib
