# ==============================================================================
#  check_placed.tcl : constraint, macro and supply checks after placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_global"}]
read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]
set findings 0

proc finding {what} {
  global findings
  puts "FINDING: $what"
  incr findings
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

# Any warning while the SDC is read (a name that matches nothing, above all)
# is a finding.
utl::teeStringBegin
read_sdc $sdc_file
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    finding "sdc: $line"
  }
}
set_parasitics

# check_setup lists each kind of problem under a header line. Scan inputs that
# no net reaches yet belong to chains stitched later and are counted apart, as
# sign-off's early run does; every other entry is a finding.
utl::redirectStringBegin
check_setup -verbose
set log [utl::redirectStringEnd]
set open_scan 0
set header ""
foreach line [split $log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> header]} {
    continue
  }
  set object [string trim $line]
  if {$object eq "" || $header eq ""} {
    continue
  }
  if {[string match *unconstrained* $header] && [regexp {^(.*)/SI$} $object -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_scan
      continue
    }
  }
  finding "check_setup: $header $object"
}
puts "check: $open_scan scan inputs wait for chain stitching"

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    finding "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    finding "macro $name is [$inst getOrient], pins must face west or east"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro $name lies outside the core"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
        [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      finding "macros $name and [$other getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Before detailed placement the standard cells sit off their rows, so only the
# fixed instances (macros, taps and pins) are held to the grid there.
set grid_options [expr {$stage eq "4_global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $build/${stage}_$net.rpt} message]} {
    finding "grid $net: $message"
  }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

puts "check: $findings findings on $stage"
if {$findings > 0} {
  exit 1
}
