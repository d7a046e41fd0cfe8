# ==============================================================================
#  handoff_liberty.tcl : timing model of the top, one corner
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/handoff_libraries.tcl

set corner   $::env(HANDOFF_CORNER)
set signed   $::env(HANDOFF_SIGNOFF)
set code     [dict get {slow SS typical TT fast FF} $corner]
set out_file $::env(HANDOFF_DIR)/${level}_$corner.lib

# ------------------------------------------------------------------------------
#  Routed top with the partitions' views
# ------------------------------------------------------------------------------

# One corner per session: with several loaded, every view would get the slow
# clock-to-output.
suppress_message STA 1212
foreach file [handoff_libraries $platform $code $build/liberty_$corner] {
  read_liberty $file
}
read_liberty $::env(PARTITION_DIR)/${partition_master}_$corner.lib
read_db $::env(HANDOFF_TOP)/6_final.odb
read_spef $signed/parasitics/$code.spef

# ------------------------------------------------------------------------------
#  Constraints without a driving cell
# ------------------------------------------------------------------------------

# The model would count a driving cell into every arc, and the chip counts its
# own driver. No mode is set, so scan_en stays free and the scan ports keep
# their arcs.
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set scratch $out_file.sdc
write_sdc -no_timestamp $scratch
set stream [open $scratch]
set constraints [read $stream]
close $stream
file delete $scratch
require [expr {![regexp -line {^set_driving_cell} $constraints]}] "the constraints still set a driving cell"

# ------------------------------------------------------------------------------
#  Model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $out_file

puts "handoff_liberty: wrote $out_file"
