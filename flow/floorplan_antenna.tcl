# ==============================================================================
#  floorplan_antenna.tcl : outline, macros, pins and taps of the partition
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

read_libraries
read_lefs
read_verilog $build/1_synth.v
link_design $level
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# The outline is frozen with the RTL. Its side gives 53.7% utilization, counted
# as standard cells with taps plus macros over the core, for the routed area of
# the first full pass (Specification, section 8.1).
set side        143.370
set core_margin 1.080
set tap_distance 25.0
set core_side [expr {$side - 2 * $core_margin}]

# The scan swap widens every DFFHQN to SDFH (1.08 to 1.35 um).
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQNx* [$master getName]]} {
    set cell_area [expr {$cell_area + $area * 1.35 / 1.08}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, side %.3f um" $cell_area $macro_area $side]

initialize_floorplan \
  -die_area  [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin [expr {$side - $core_margin}] [expr {$side - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# Every macro has its pins on its west edge. The banks stand in back-to-back
# pairs (R0 west, MY east) with pins facing outward, in two columns on the west
# and the centre, around the butterfly and multiplier logic. The twiddle banks
# stand in a column east of the multipliers with pins facing them, and the
# weight macro fills the north-east corner with pins facing the readout.
set channel     12.0
set pair_width  16.72
set bank_height 33.6
set twd_width   16.72
set twd_height  21.6
set wgt_width   16.72
set wgt_height  84.0

set x0 $core_margin
set y0 $core_margin
set spare [expr {$core_side - $channel - 2 * $pair_width - $twd_width - $wgt_width}]
set bank_gap    [expr {0.28 * $spare}]
set multiplier  [expr {0.42 * $spare}]
set readout     [expr {0.30 * $spare}]
require [expr {$bank_gap >= $channel && $readout >= $channel}] \
  "side $side leaves channels of [format %.1f $bank_gap] and [format %.1f $readout] um"

# place_macro moves a macro onto its own pin grid, so locations are rounded
# down and macros against the north and east core edges keep a small gap.
proc snap {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc place_sram {inst x y orientation} {
  global site_width row_height
  place_macro -macro_name [$inst getName] \
    -location [list [snap $x $site_width] [snap $y $row_height]] \
    -orientation $orientation
}

# The mirrored bank abuts its partner exactly, on the partner's own pin grid.
proc place_behind {inst partner} {
  global dbu
  set box [$partner getBBox]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -orientation MY -exact
}

set banks [masters_named fakeregfile_128x64]
set twiddles [masters_named fakeram7_128x64]
set weights [masters_named fakeram_256x128]
require [expr {[llength $banks] == 8 && [llength $twiddles] == 3 && [llength $weights] == 1}] \
  "expected 8 banks, 3 twiddle banks and 1 weight macro"

# Bank k of half 0 and bank k of half 1 share a pair, so both halves see the
# same wiring to the engine.
set column_x [list [expr {$x0 + $channel}] [expr {$x0 + $channel + $pair_width + $bank_gap}]]
set row_y    [list [expr {$y0 + $channel}] [expr {$y0 + $core_side - $channel - $bank_height}]]
set sites    [list {0 0} {0 1} {1 0} {1 1}]
for {set k 0} {$k < 4} {incr k} {
  lassign [lindex $sites $k] column row
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_sram [lindex $banks $k] $x $y R0
  place_behind [lindex $banks [expr {$k + 4}]] [lindex $banks $k]
}

set twd_x [expr {[lindex $column_x 1] + $pair_width + $multiplier}]
set twd_gap [expr {($core_side - 3 * $twd_height) / 4}]
for {set k 0} {$k < 3} {incr k} {
  place_sram [lindex $twiddles $k] $twd_x [expr {$y0 + $twd_gap + $k * ($twd_height + $twd_gap)}] R0
}

set wgt_x [expr {$x0 + $core_side - $wgt_width - 0.5}]
set wgt_y [expr {$y0 + $core_side - $wgt_height - 0.5}]
place_sram [lindex $weights 0] $wgt_x $wgt_y R0

foreach inst [concat $banks $twiddles $weights] {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
#  Pin channels
# ------------------------------------------------------------------------------

# About five hold buffers per SRAM input are expected at FF, so a strip on the
# pin side of every macro is kept free of other logic by a soft blockage, which
# the global placer respects and the repair buffers may still use.
set halo      2.0
set pin_strip 4.0
foreach inst [concat $banks $twiddles $weights] {
  set box [$inst getBBox]
  set ylo [$box yMin]
  set yhi [$box yMax]
  if {[$inst getOrient] eq "MY"} {
    set xlo [expr {[$box xMax] + round($halo * $dbu)}]
    set xhi [expr {$xlo + round($pin_strip * $dbu)}]
  } else {
    set xhi [expr {[$box xMin] - round($halo * $dbu)}]
    set xlo [expr {$xhi - round($pin_strip * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $xlo $ylo $xhi $yhi]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
#  Rows and taps
# ------------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# Every pin is on the east edge, in the lower half and below the weight macro,
# in interface groups from south to north: readout to the combiner first, then
# the load and sample streams, clock, reset and scan in the middle, and the
# sequencer, twiddle and weight writes towards the weight macro.
set band_low  [expr {$y0 + 2.0}]
set band_high [expr {min($side / 2, $wgt_y - $halo)}]
set groups {
  readout  {bin_*}
  load     {ld_*}
  samples  {smp_*}
  control  {clk_core rst_core_n scan_*}
  sequence {seq_*}
  twiddle  {twd_*}
  weight   {wgt_*}
}

set total 0
foreach {name patterns} $groups {
  set pins($name) {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend pins($name) [$bterm getName]
        break
      }
    }
  }
  set pins($name) [lsort -dictionary $pins($name)]
  incr total [llength $pins($name)]
}
require [expr {$total == [llength [$block getBTerms]]}] \
  "[expr {[llength [$block getBTerms]] - $total}] ports belong to no pin group"

set step [expr {($band_high - $band_low) / $total}]
set low $band_low
foreach {name patterns} $groups {
  set high [expr {$low + $step * [llength $pins($name)]}]
  set_io_pin_constraint -region [format "right:%.3f-%.3f" $low $high] \
    -pin_names $pins($name) -group -order
  set low $high
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set tap_area 0.0
foreach inst [masters_named $tap_master] {
  set tap_area [expr {$tap_area + [area_of [$inst getMaster]]}]
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_side * $core_side)}]
puts [format "floorplan: core %.3f um, taps %.1f um2, utilization %.1f%% after the scan swap" \
  $core_side $tap_area [expr {100 * $utilization}]]

save_stage 2_floorplan
