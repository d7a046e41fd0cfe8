# ==============================================================================
#  handoff_timing_check.tcl : hand-off views timed against sign-off
# ==============================================================================

# Usage: sta -no_init -exit scripts/handoff_timing_check.tcl, with CHECK_VIEW
# (hier: both netlists and each partition's SPEF by instance; abstract: the
# top netlist with the partition's Liberty view, as sign-off timed it),
# CHECK_MODE, CHECK_CORNER (slow, typical or fast), CHECK_OUT, HANDOFF_DIR,
# SIGNED_OFF (the top's sign-off run folder), PARTITION_LIB (abstract only)
# and PLATFORM_DIR. Exits 1 when a worst slack lies more than 1 ps from the
# signed-off one, or when an input is missing.

set view     $::env(CHECK_VIEW)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set out      $::env(CHECK_OUT)
set handoff  $::env(HANDOFF_DIR)
set signed   $::env(SIGNED_OFF)
set platform $::env(PLATFORM_DIR)
set top       fde_top
set partition fde_antenna
set tolerance 1.0
file mkdir $out

proc fail {message} {
  puts "handoff_timing: FAIL $message"
  exit 1
}

proc require_file {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

proc slurp {file} {
  require_file $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

suppress_msg 1212

# ------------------------------------------------------------------------------
#  Stand-alone inputs
# ------------------------------------------------------------------------------

# The session must not see the sign-off tool, and the constraints must be
# plain SDC.
foreach {name value} [array get ::env] {
  if {[string match */opt/signoff* $value]} {
    fail "environment variable $name names /opt/signoff"
  }
}
foreach directory $::auto_path {
  if {[string match */opt/signoff* $directory]} {
    fail "auto_path holds $directory"
  }
}
if {[auto_execok signoff] ne "" || [string match */opt/signoff* [file normalize [info nameofexecutable]]]} {
  fail "the sign-off command is on the path"
}

set sdc_file $handoff/${top}_${mode}_$corner.sdc
foreach line [split [slurp $sdc_file] \n] {
  if {[regexp {^\s*(source|proc|namespace|include)\s|/opt/signoff|at_mean_arrival|::env} $line]} {
    fail "$sdc_file is not plain SDC: $line"
  }
}

# ------------------------------------------------------------------------------
#  Libraries of one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow handoff_libraries.tcl]
set code [dict get {slow SS typical TT fast FF} $corner]
foreach file [handoff_libraries $platform $code $out/liberty_${view}_${mode}_$corner] {
  read_liberty $file
}

# ------------------------------------------------------------------------------
#  Netlist and parasitics
# ------------------------------------------------------------------------------

if {$view eq "hier"} {
  require_file $handoff/${top}_hier.v
  read_verilog $handoff/${top}_hier.v
} else {
  require_file $::env(PARTITION_LIB)
  read_liberty $::env(PARTITION_LIB)
  require_file $handoff/$top.v
  read_verilog $handoff/$top.v
}
if {![link_design $top]} {
  fail "$top does not link"
}

require_file $handoff/${top}_$corner.spef
read_spef $handoff/${top}_$corner.spef

# The partitions' SPEF goes to the instances that spef_instances.txt names,
# which must be all of them.
if {$view eq "hier"} {
  set listed {}
  foreach line [split [slurp $handoff/spef_instances.txt] \n] {
    if {[string match "${partition}_<corner>.spef *" $line]} {
      set listed [lrange $line 1 end]
    }
  }
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
      lappend found [get_full_name $cell]
    }
  }
  if {[lsort $listed] ne [lsort $found] || [llength $found] == 0} {
    fail "spef_instances.txt lists {$listed}, the netlist holds {$found}"
  }
  require_file $handoff/${partition}_$corner.spef
  foreach inst $listed {
    read_spef -path $inst $handoff/${partition}_$corner.spef
  }
}

# Every driver of a net with a load must have parasitics. The tree builder's
# load cells drive no net and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report]} {
  fail "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 0 || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] drivers without parasitics, first [lindex $bare 0]"
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

read_sdc $sdc_file
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[llength [info commands at_mean_arrival]]} {
  fail "the constraints defined at_mean_arrival"
}

# ------------------------------------------------------------------------------
#  Signed-off figures
# ------------------------------------------------------------------------------

# Sign-off's facts file gives the worst slack of each side in ns, and a line
# for each endpoint.
set facts $signed/timing/$mode/$code/sta.tsv
set signed_worst {}
set signed_end {}
foreach line [split [slurp $facts] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    worst {
      dict set signed_worst [lindex $fields 1] [expr {[lindex $fields 2] * 1000.0}]
    }
    slack {
      lassign $fields - side - - slack endpoint
      if {![dict exists $signed_end $side] || $slack < [lindex [dict get $signed_end $side] 0]} {
        dict set signed_end $side [list $slack $endpoint]
      }
    }
  }
}
foreach side {max min} {
  if {![dict exists $signed_worst $side]} {
    fail "$facts holds no worst $side slack"
  }
}

# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

set tag ${view}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 2 > $out/setup_$tag.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 2 > $out/hold_$tag.rpt

set misses 0
set lines {}
foreach {side check} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set reference [dict get $signed_worst $side]
  set difference [expr {$worst - $reference}]
  set status ok
  if {abs($difference) > $tolerance} {
    set status MISS
    incr misses
  }
  lappend lines [format "handoff_timing: %-8s %-5s %-4s %-5s hand-off %8.2f ps  signed-off %8.2f ps  difference %7.2f ps  %s" \
    $view $mode $code $check $worst $reference $difference $status]
  lappend lines "    hand-off worst at   $endpoint"

  # The hand-off slack where sign-off found its worst tells a moved endpoint
  # from a changed path.
  set signed_at [lindex [dict get $signed_end $side] 1]
  set there [get_pins -quiet $signed_at]
  if {[llength $there] == 0} {
    set there [get_ports -quiet $signed_at]
  }
  set slack_there "not found"
  if {[llength $there]} {
    set paths [find_timing_paths -path_delay $side -to $there -group_path_count 1]
    if {[llength $paths]} {
      set slack_there [format "%.2f ps" [get_property [lindex $paths 0] slack]]
    }
  }
  lappend lines "    signed-off worst at $signed_at, hand-off slack there $slack_there"
}

set report [open $out/summary_$tag.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$misses} {
  fail "$view $mode $corner: $misses of 2 worst slacks more than $tolerance ps from sign-off"
}
puts "handoff_timing: PASS $view $mode $corner"
