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

# Mean clock arrival at the registers behind the data ports, which the top's
# tree balances its own boundary registers against at each corner.
if {$routed} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_|scan_)} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set ends {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
  set clock_pins {}
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell] {
      if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set late  [lmap pin [dict values $clock_pins] {get_property $pin arrival_max_rise}]
  set early [lmap pin [dict values $clock_pins] {get_property $pin arrival_min_rise}]
  require [expr {[llength $late] > 0}] "no port registers found"
  set late_mean  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set file [open $build/${level}_$view.clock w]
  puts $file [format "port_registers %d clock_arrival_max_ps %.2f clock_arrival_min_ps %.2f" \
    [llength $late] $late_mean $early_mean]
  close $file
  puts [format "abstract: %d port registers, mean clock arrival %.1f ps late, %.1f ps early" \
    [llength $late] $late_mean $early_mean]
}
