# ==============================================================================
#  handoff_sdc.tcl : stand-alone constraints of the top, one mode and corner
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/handoff_libraries.tcl

set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set signed    $::env(HANDOFF_SIGNOFF)
set out_file  $::env(HANDOFF_DIR)/${level}_${mode}_$corner.sdc
set code      [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------------------------
#  Routed top with the sign-off extraction
# ------------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival, which
# is found at each corner alone, as sign-off times them. One register for all
# corners lies more than 1 ps from one of the means, so every corner gets its
# own copy of the mode's constraints.
suppress_message STA 1212
foreach file [handoff_libraries $platform $code $build/liberty_${mode}_$corner] {
  read_liberty $file
}
read_liberty $::env(PARTITION_DIR)/${partition_master}_$corner.lib
read_db $::env(HANDOFF_TOP)/6_final.odb
read_spef $signed/parasitics/$code.spef

# ------------------------------------------------------------------------------
#  Constraints of the mode
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Resolved copy
# ------------------------------------------------------------------------------

# write_sdc holds every reference pin and port budget as the timer resolved
# them, so the copy needs neither the helper nor the environment.
set scratch $out_file.tmp
write_sdc -no_timestamp $scratch
set stream [open $scratch]
set body [read $stream]
close $stream
file delete $scratch

foreach line [split $body \n] {
  require [expr {![regexp {^\s*(source|proc|namespace|include)\s|/opt/signoff|at_mean_arrival|clock_arrival|::env} $line]}] \
    "written constraints are not plain SDC: $line"
}
require [regexp -line {^create_clock } $body] "written constraints hold no clock"
require [regexp -line {^set_case_analysis } $body] "written constraints hold no case analysis"

set stream [open $out_file w]
puts $stream "# $level constraints, mode $mode, corner $corner: written by flow/handoff_sdc.tcl"
puts $stream "# from constraints/$level.sdc on the routed top, times in ps and loads in fF."
puts $stream "# The port delays refer to the register nearest the mean clock arrival at"
puts $stream "# this corner. Sign-off also timed recovery, removal and clock-gating checks."
puts -nonewline $stream $body
close $stream
puts "handoff_sdc: wrote $out_file"
