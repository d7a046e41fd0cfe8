# ==============================================================================
#  vt_swap.tcl : LVT swaps on the routed top's setup misses
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Swaps
# ------------------------------------------------------------------------------

# Setup paths within the margin at SS after extraction get their RVT cells
# swapped to the LVT cell of the same footprint, the launch and capture
# registers included. A swap moves no cell and no wire, so the extracted
# parasitics stay valid and the fill stays in place. Clock-tree cells and
# macros are left alone. A swap that takes a hold path at FF below the
# smaller of its old slack and the hold margin is taken back.
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(VT_HOLD_MARGIN)] ? $::env(VT_HOLD_MARGIN) : 2}]
set db [ord::get_db]

proc lvt_twin {inst} {
  global db
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_R $name] || [string match clkbuf_* [$inst getName]]
      || [string match delaybuf_* [$inst getName]] || [$master isBlock]} {
    return NULL
  }
  return [$db findMaster [string range $name 0 end-1]L]
}

proc setup_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc hold_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set block [ord::get_db_block]
set setup_before [setup_worst]
set hold_before  [hold_worst]
puts [format "vt_swap: before, setup %.2f ps at SS, hold %.2f ps at FF" $setup_before $hold_before]

set swapped {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
               -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set twin [lvt_twin $inst]
      if {$twin eq "NULL"} {
        continue
      }
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $twin
      incr count
    }
  }
  puts [format "vt_swap: pass %d, %d paths within %.1f ps, %d cells swapped, setup %.2f ps" \
    $pass [llength $paths] $setup_margin $count [setup_worst]]
  if {$count == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
#  Hold
# ------------------------------------------------------------------------------

set hold_floor [expr {min($hold_before, $hold_margin)}]
set reverted 0
for {set pass 1} {$pass <= 5 && [hold_worst] < $hold_floor} {incr pass} {
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor \
                  -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
        $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
        dict unset swapped [$inst getName]
        incr reverted
      }
    }
  }
}
puts [format "vt_swap: %d cells swapped to LVT, %d taken back for hold, setup %.2f ps at SS, hold %.2f ps at FF" \
  [dict size $swapped] $reverted [setup_worst] [hold_worst]]
dict for {name master} $swapped {
  puts "vt_swap: $name $master"
}

# ------------------------------------------------------------------------------
#  Database, layout and netlist
# ------------------------------------------------------------------------------

# The wires are unchanged, so the extraction of the final stage still holds.
if {[dict size $swapped] > 0} {
  write_final_views 0
}
