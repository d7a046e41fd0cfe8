# ==============================================================================
#  eco_hold.tcl : hold repair of the routed ECO on extracted wires
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/eco_place.tcl

set ::clock_tree_built 1
load_stage 5_eco
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Extraction drops the router's patches from the block, so it runs in a
# session of its own and the repair reads its SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_eco_extract.spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco_extract.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc report_round {tag} {
  puts "eco_hold: $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_round "routed ECO, extracted"
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -digits 1

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# ------------------------------------------------------------------------------
#  Hold buffers
# ------------------------------------------------------------------------------

# Every endpoint below the margin at either corner gets BUFx2 delay ahead of
# its pin, one at a time, while setup at SS keeps its own margin. The 1.0 top
# held +6.7 ps at FF, so the margin leaves those endpoints alone.
set hold_margin  5.0
set setup_margin 20.0
set buffer_master BUFx2_ASAP7_75t_R
set count 0
for {set round 0} {$round < 8} {incr round} {
  set endpoints {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {[dict size $endpoints] == 0} {
    break
  }
  set added 0
  foreach name [dict keys $endpoints] {
    set pin [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    if {$setup < $setup_margin} {
      puts [format "eco_hold: %s left, setup %.1f ps at SS" $name $setup]
      continue
    }
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      puts "eco_hold: $name left, not an instance pin"
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $buffer_master -load_pins $pin \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
    incr added
  }
  puts "eco_hold: round $round, [dict size $endpoints] endpoints, $added buffers"
  if {$added == 0} {
    break
  }
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco_hold: [llength $added] hold buffers"

if {[llength $added] > 0} {
  puts "eco_hold: [clear_fill $added] fillers cleared"
  legalize
  check_placement -verbose
  puts "eco_hold: [restore_fill $added] of [llength $removed_fill] fillers put back"
}
report_round "with hold buffers, routed wires"
require [expr {[sta::worst_slack_cmd max] >= 0}] "the routed ECO misses setup"

# ------------------------------------------------------------------------------
#  Wires of the touched nets
# ------------------------------------------------------------------------------

set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set file [open $build/5_eco_hold_cells.txt w]
foreach inst $added {
  puts $file [$inst getName]
}
close $file
set file [open $build/5_eco_hold_touched.txt w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "eco_hold: [dict size $touched] nets to route again"
save_stage 5_eco_hold_edit
write_def $build/5_eco_hold_edit.def
