# ==============================================================================
#  flat_timing.tcl : timing across both levels in one session
# ==============================================================================

# Usage: sta -no_init -exit scripts/flat_timing.tcl, with FLAT_MODE
# (func or shift), FLAT_CORNER (slow, typical or fast), FLAT_OUT (report
# folder), TOP_DIR and PARTITION_DIR (each level's sign-off run folder, which
# holds the netlist and parasitics extracted from its final layout) and the
# flow's PROJECT_DIR and PLATFORM_DIR. Exits 1 on a negative slack, a
# register clock pin without a clock arrival or a missing input.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set top_dir       $::env(TOP_DIR)
set partition_dir $::env(PARTITION_DIR)
set platform      $::env(PLATFORM_DIR)
set project       $::env(PROJECT_DIR)
file mkdir $out

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

set code [dict get {slow SS fast FF typical TT} $corner]
set inputs [list $top_dir/layout/final.v $partition_dir/layout/final.v \
                 $top_dir/parasitics/$code.spef $partition_dir/parasitics/$code.spef]
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# ------------------------------------------------------------------------------
#  Libraries of one corner
# ------------------------------------------------------------------------------

# One corner per session, as the sign-off command times them. The partition is
# read as its netlist, so its Liberty view is left out.
foreach vt {RVT LVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach master {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# ------------------------------------------------------------------------------
#  Netlists and parasitics
# ------------------------------------------------------------------------------

read_verilog $partition_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design fde_top

read_spef $top_dir/parasitics/$code.spef
set partitions [get_cells -filter "ref_name == fde_antenna"]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] fde_antenna instances found, 4 expected"
}
foreach inst $partitions {
  read_spef -path [get_full_name $inst] $partition_dir/parasitics/$code.spef
}

# ------------------------------------------------------------------------------
#  Constraints of the mode
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $project/constraints/fde_top.sdc
set_propagated_clock [all_clocks]

# In shift the constraints hold the scan flops' SE pins at 1 and leave scan_en
# free, so that the clock gates pass the clock. Every register must then have
# a clock arrival, which the next section checks.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach register [all_registers -cells] {
    foreach pin [get_pins -of_objects $register] {
      if {[get_name $pin] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend scan_enables $pin
      }
    }
  }
}

# ------------------------------------------------------------------------------
#  Register clocks
# ------------------------------------------------------------------------------

set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

set tag ${mode}_$corner
set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns  [sta::total_negative_slack_cmd min]

report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $out/setup_$tag.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $out/hold_$tag.rpt

set lines [list [format "  %5d of %d register clock pins without a clock arrival" \
  [llength $unclocked] [llength $clock_pins]]]
if {$mode eq "shift"} {
  lappend lines [format "  %5d scan flop SE pins held at 1" [llength $scan_enables]]
}
# The first few clock pins without an arrival
foreach name [lrange $unclocked 0 4] {
  lappend lines "    $name"
}

# Worst path of each check
foreach {check side} {setup max hold min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                             [get_full_name [get_property $path endpoint]]]
    }
  }
  lassign $worst slack start end
  set worst_path($check) "$start -> $end"
  lappend lines [format "  worst %-5s %8.1f ps  %s -> %s" $check $slack $start $end]
}

# Worst hold inside each partition, which the partition's own run timed alone.
set data_pins [all_registers -data_pins]
foreach inst $partitions {
  set name [get_full_name $inst]
  set pins {}
  foreach pin $data_pins {
    if {[string match $name/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no register data pins found inside $name"
  }
  set worst inf
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  lappend lines [format "  %-12s internal hold %8.1f ps" $name $worst]
}

# ------------------------------------------------------------------------------
#  Scan chain links
# ------------------------------------------------------------------------------

# Shift paths through each partition's scan ports: the links from the top's
# scan inputs, between partitions and into the top's chains.
set untimed_links {}
if {$mode eq "shift"} {
  foreach inst $partitions {
    set name [get_full_name $inst]
    foreach port {scan_in scan_out} {
      set pins [get_pins $name/$port*]
      set hold [find_timing_paths -path_delay min -through $pins]
      if {![llength $hold]} {
        lappend untimed_links $name/$port
        lappend lines [format "  %-12s %-8s no shift path timed" $name $port]
        continue
      }
      set figures [list [get_property $hold slack] [get_full_name [get_property $hold startpoint]] \
                        [get_full_name [get_property $hold endpoint]]]
      set setup [find_timing_paths -path_delay max -through $pins]
      lappend lines [format "  %-12s %-8s link hold %8.1f ps setup %8.1f ps  %s -> %s" \
        $name $port [lindex $figures 0] [get_property $setup slack] {*}[lrange $figures 1 2]]
    }
  }
  set links [get_pins [lmap inst $partitions {format %s/scan_* [get_full_name $inst]}]]
  report_checks -path_delay min -through $links -group_path_count 100 -endpoint_path_count 1 \
    -fields {slew cap} -digits 1 > $out/links_hold_$tag.rpt
  report_checks -path_delay max -through $links -group_path_count 100 -endpoint_path_count 1 \
    -fields {slew cap} -digits 1 > $out/links_setup_$tag.rpt
}

# ------------------------------------------------------------------------------
#  Clock arrival at the boundary registers
# ------------------------------------------------------------------------------

# Insertion delay and spread of the registers on both sides of each partition
# boundary, which only the flat view shows together. Reported, not judged:
# the slack above decides.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_name $candidate] in {CLK clk}} {
      return $candidate
    }
  }
  return {}
}

set boundary {}
foreach inst $partitions {
  set name [get_full_name $inst]
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $name/*] {
      if {![regexp {/(clk_core|rst_core_n|scan_en)$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {$direction eq "input"} {
      set paths [find_timing_paths -path_delay max -through $pins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -path_delay max -through $pins -group_path_count 100000]
    }
    foreach path $paths {
      foreach end {startpoint endpoint} {
        set pin [get_property $path $end]
        if {[get_cells -quiet -of_objects $pin] eq ""} {
          continue
        }
        set clock_pin [clock_pin_of $pin]
        if {[llength $clock_pin]} {
          dict set boundary [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
}
if {[dict size $boundary] == 0} {
  fail "no boundary register found"
}

set groups {}
dict for {clock_name clock_pin} $boundary {
  set group top
  foreach inst $partitions {
    if {[string match [get_full_name $inst]/* $clock_name]} {
      set group [get_full_name $inst]
    }
  }
  dict lappend groups $group [get_property $clock_pin arrival_max_rise]
}
set all_arrivals [concat {*}[dict values $groups]]
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
foreach {group arrivals} $groups {
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "  %-12s %5d boundary registers, clock arrival %7.1f mean, %7.1f to %7.1f ps" \
    $group [llength $arrivals] $group_mean $low $high]
}
lappend lines [format "  %-12s %5d boundary registers, clock arrival %7.1f mean" all [llength $all_arrivals] $mean]

# ------------------------------------------------------------------------------
#  Insertion delay and skew of each level
# ------------------------------------------------------------------------------

# Every clocked clk_core register clock pin, grouped by level: the top's from
# its clock port, a partition's from the partition's own clock pin.
set level_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach inst $partitions {
    if {[string match [get_full_name $inst]/* $name]} {
      set group [get_full_name $inst]
    }
  }
  dict lappend level_arrivals $group $arrival
}
foreach group [concat top [lmap inst $partitions {get_full_name $inst}]] {
  if {![dict exists $level_arrivals $group]} {
    fail "no register clock pins found in $group"
  }
  set origin 0.0
  if {$group ne "top"} {
    # The partition's clock pin is hierarchical here, so the level's origin
    # is the clock arrival at the first leaf pin inside it.
    set origin {}
    foreach net [get_nets -quiet $group/clk_core] {
      foreach pin [get_pins -of_objects $net] {
        if {[string match $group/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]
            && [get_property $pin direction] eq "input"} {
          set origin [get_property $pin arrival_max_rise]
        }
      }
    }
    if {![string is double -strict $origin]} {
      fail "no clock arrival found inside $group/clk_core"
    }
  }
  set arrivals [lmap arrival [dict get $level_arrivals $group] {expr {$arrival - $origin}}]
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "  %-12s %5d registers, insertion %7.1f mean, %7.1f to %7.1f ps, spread %6.1f ps, clock pin at %7.1f ps" \
    $group [llength $arrivals] $average $low $high [expr {$high - $low}] $origin]
}

set summary [format "flat_timing: %-5s %-7s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" \
  $mode $corner [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] \
  [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}]]
set report [open $out/summary_$tag.txt w]
puts $report $summary
puts $report [join $lines "\n"]
close $report
puts $summary
puts [join $lines "\n"]

if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins without a clock arrival in $mode at $corner"
}
if {[llength $untimed_links]} {
  fail "no shift path through [join $untimed_links {, }] in $mode at $corner"
}
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns < 0} {
    fail [format "%s slack %.1f ps in %s at %s, %s" $check [expr {$wns * 1e12}] $mode $corner $worst_path($check)]
  }
}

puts "flat_timing: PASS $mode $corner"
