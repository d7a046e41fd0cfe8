# ==============================================================================
#  eco_load.tcl : database of the routed ECO from its spliced DEF
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "5_eco"}]
read_lefs
read_def $build/$round.def
set block [ord::get_db_block]

# A database read from DEF has no global connection rules, so the cells that
# later stages add (hold buffers, fillers) would keep their supply pins on no
# net. The rules are the top grid's (flow/pdn_top.tcl).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Every net that the round routed must have come back with wires.
set file [open $build/${round}_routed.txt]
set touched [split [string trim [read $file]] \n]
close $file
set open 0
foreach name $touched {
  set net [$block findNet $name]
  require [expr {$net ne "NULL"}] "touched net $name is missing"
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: $name has no wires"
    incr open
  }
}
require [expr {$open == 0}] "$open touched nets have no wires"

set markers 0
if {[file exists $build/${round}_drc.rpt]} {
  set file [open $build/${round}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: [llength $touched] nets routed again, $markers router violations"
require [expr {$markers == 0}] "the ECO route left $markers violations"
set antennas [check_antennas -report_file $build/${round}_antennas.rpt]
require [expr {$antennas == 0}] "the ECO route left $antennas antenna violations"
save_stage $round
