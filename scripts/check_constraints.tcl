# ==============================================================================
#  check_constraints.tcl : shift clocking and repair uncertainty checks
# ==============================================================================
#
#  openroad -exit -no_init scripts/check_constraints.tcl
#    LEVEL, PROJECT_DIR, PLATFORM_DIR, STAGE_DIR (and PARTITION_DIR at the top)
#    as for a flow stage
#    CHECK_DB    placed database with the scan flops and clock gates
#    CHECK_ITEM  shift or uncertainty
#    CHECK_SDC   constraints to read, by default the level's own

source $::env(PROJECT_DIR)/flow/common.tcl

set item $::env(CHECK_ITEM)
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc_file $::env(CHECK_SDC)
}
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc worst_slack {side targets} {
  set paths [find_timing_paths -path_delay $side -to $targets -group_path_count 1]
  require [expr {[llength $paths] > 0}] "no $side path to the targets"
  return [get_property [lindex $paths 0] slack]
}

read_libraries {slow}
read_db $::env(CHECK_DB)

# ------------------------------------------------------------------------------
#  Shift mode clocking
# ------------------------------------------------------------------------------

# Every register must be clocked in shift, the registers behind the clock
# gates included, and scan_en must reach a timed check.
if {$item eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
  read_sdc $sdc_file

  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  verdict clock_gates [expr {[llength $gates] > 0}] "[llength $gates] clock gates"

  set clock_pins [all_registers -clock_pins]
  set unclocked {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
    }
  }
  verdict shift_clocks [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] of [llength $clock_pins] register clock pins without a clock arrival"

  set paths [find_timing_paths -path_delay max -from [get_ports scan_en] -group_path_count 1]
  verdict scan_en_timed [expr {[llength $paths] > 0}] \
    "[llength $paths] timed path from scan_en"
}

# ------------------------------------------------------------------------------
#  Hold uncertainty on repair pins
# ------------------------------------------------------------------------------

# The flow raises the hold uncertainty on chosen clock pins ahead of its
# repairs. Setup slack at the registers and macros behind them must stay as
# the constraints give it, and hold slack must fall by the added 20 ps.
if {$item eq "uncertainty"} {
  read_sdc $sdc_file
  if {$level eq "fde_antenna"} {
    set targets [get_cells -filter "ref_name =~ fake*"]
  } else {
    set targets {}
    foreach path [find_timing_paths -from [get_cells -filter "ref_name == $partition_master"] \
                    -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {[llength $cell] == 1 && [get_property $cell ref_name] ne $partition_master} {
        lappend targets $cell
      }
    }
  }
  require [expr {[llength $targets] > 0}] "no cells found behind the repair pins"

  set setup_before [worst_slack max $targets]
  set hold_before  [worst_slack min $targets]
  sram_hold_uncertainty
  boundary_hold_uncertainty
  set setup_after [worst_slack max $targets]
  set hold_after  [worst_slack min $targets]

  verdict setup_uncertainty [expr {abs($setup_after - $setup_before) < 0.01}] \
    [format "worst setup slack %.2f ps before, %.2f ps after" $setup_before $setup_after]
  verdict hold_uncertainty [expr {abs($hold_before - $hold_after - 20.0) < 0.01}] \
    [format "worst hold slack %.2f ps before, %.2f ps after" $hold_before $hold_after]
}

require [expr {$item in {shift uncertainty}}] "unknown CHECK_ITEM $item"
if {$failures} {
  puts "check_constraints: $failures failed"
  exit 1
}
puts "check_constraints: all passed"
