# ==============================================================================
#  floorplan_top.tcl : L-shaped outline, partitions, macros and pins of the top
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

read_libraries
read_lefs
read_verilog $build/1_synth.v
link_design $level
read_sdc $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# Five squares of the partition's side S in a 3:2 box. The north-east corner
# (x from 2W/3, y from H/2) belongs to the symbol demapper. Partition 2's pins
# face the notch across a 12 um channel, so 2W/3 lies 12 um east of it, and with
# W = 1.5 H that fixes both: H = margin + 2 S + 2 channel and W = 1.5 H. The
# width left over goes to the channel beside partition 1.
set side    [expr {[[$db findMaster $partition_master] getWidth] / double($dbu)}]
set channel 12.0
set margin  6.0
set height  [expr {ceil(($margin + 2 * $side + 2 * $channel) / 1.08 - 1e-6) * 1.08}]
set width   [expr {ceil(1.5 * $height / 1.08 - 1e-6) * 1.08}]
set notch_x [expr {$width * 2 / 3}]
set notch_y [expr {$height / 2}]
set core_margin 1.08
puts [format "floorplan: partition side %.3f um, outline %.3f x %.3f um, notch from (%.3f, %.3f)" \
  $side $width $height $notch_x $notch_y]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# The notch is blocked on every layer and loses its rows. The rows stop one
# row height short of it, so that no rail ends on its edge.
set notch [list [um $notch_x] [um $notch_y] [um $width] [um $height]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
odb::dbBlockage_create $block {*}$notch
set row_stop_x [expr {[um $notch_x] - [um $row_height]}]
set row_stop_y [expr {[um $notch_y] - [um $row_height]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_stop_y || [$box xMax] <= $row_stop_x} {
    continue
  }
  set sites [expr {($row_stop_x - [$box xMin]) / [um $site_width]}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL \
      $sites [um $site_width]
  }
}

# ------------------------------------------------------------------------------
#  Partitions
# ------------------------------------------------------------------------------

# South row: partition 0 (R0), the top logic square, partition 1 (MY) with its
# pins facing west. North row: partition 3 (R0) at the end of the short leg and
# partition 2 (R0) against the notch. The instance name gives the antenna.
set partitions [masters_named $partition_master]
require [expr {[llength $partitions] == 4}] "expected 4 partitions"
foreach inst $partitions {
  regexp {([0-9])[^0-9]*$} [$inst getName] -> index
  set antenna($index) $inst
}

# The outline is rounded up to the 1.08 um grid. The west margin takes what
# the rounding adds, so that partition 2 stands exactly one channel from the
# notch.
set south  $margin
set north  [expr {$margin + $side + $channel}]
set west   [expr {$notch_x - 2 * $side - 2 * $channel}]
set middle [expr {$west + $side + $channel}]
set east   [expr {$width - $margin - $side}]
require [expr {$west >= $margin}] "west margin [format %.2f $west] um is under $margin um"

# place_macro moves each block onto the routing tracks of its own pins, the
# mirrored partition too, so the locations are rounded down first.
proc place_block {inst x y orientation} {
  global site_width row_height
  place_macro -macro_name [$inst getName] \
    -location [list [format %.3f [expr {floor($x / $site_width) * $site_width}]] \
                    [format %.3f [expr {floor($y / $row_height) * $row_height}]]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

place_block $antenna(0) $west   $south R0
place_block $antenna(1) $east   $south MY
place_block $antenna(2) $middle $north R0
place_block $antenna(3) $west   $north R0

set p2_east [expr {[[$antenna(2) getBBox] xMax] / double($dbu)}]
require [expr {abs($notch_x - $p2_east - $channel) < 1.1}] \
  "partition 2 stands [format %.2f [expr {$notch_x - $p2_east}]] um from the notch"

# ------------------------------------------------------------------------------
#  Top macros
# ------------------------------------------------------------------------------

# The four estimate buffers stand as two back-to-back pairs along the south of
# the top logic square, under the est_ pins, with the staging buffer between
# them. Every pin edge faces a channel of logic.
set buffers [masters_named fakeram_256x128]
require [expr {[llength $buffers] == 5}] "expected 5 fakeram_256x128"
set estimates {}
set staging {}
foreach inst $buffers {
  if {[string match *estimate* [$inst getName]]} {
    lappend estimates $inst
  } else {
    lappend staging $inst
  }
}
require [expr {[llength $estimates] == 4 && [llength $staging] == 1}] \
  "estimate buffers must be named *estimate*, and one staging buffer"

set ram_width 16.72
set square_x  $middle
set ram_y     [expr {$south + $channel}]
set pair_a    [expr {$square_x + 8.0}]
set pair_b    [expr {$square_x + $side - 8.0 - 2 * $ram_width}]
set centre    [expr {$square_x + ($side - $ram_width) / 2}]

# The mirrored buffer of a pair abuts its partner exactly.
proc place_behind {inst partner} {
  global dbu
  set box [$partner getBBox]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -orientation MY -exact
  $inst setPlacementStatus FIRM
}

place_block  [lindex $estimates 0] $pair_a $ram_y R0
place_behind [lindex $estimates 1] [lindex $estimates 0]
place_block  [lindex $staging 0]   $centre $ram_y R0
place_block  [lindex $estimates 2] $pair_b $ram_y R0
place_behind [lindex $estimates 3] [lindex $estimates 2]

# ------------------------------------------------------------------------------
#  Pin channels
# ------------------------------------------------------------------------------

set halo      2.0
set pin_strip 4.0
foreach inst $buffers {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set xlo [expr {[$box xMax] + [um $halo]}]
    set xhi [expr {$xlo + [um $pin_strip]}]
  } else {
    set xhi [expr {[$box xMin] - [um $halo]}]
    set xlo [expr {$xhi - [um $pin_strip]}]
  }
  [odb::dbBlockage_create $block $xlo [$box yMin] $xhi [$box yMax]] setSoft
}

# ------------------------------------------------------------------------------
#  Rows and taps
# ------------------------------------------------------------------------------

tapcell \
  -distance       25.0 \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

proc ports {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Samples enter on the west edge at the height of the channel between the rows.
set_io_pin_constraint -pin_names [ports {smp_*}] \
  -region [format "left:%.3f-%.3f" [expr {$south + $side}] $north]

# Estimates, the register port, scan, clocks and resets use the south edge
# under the top logic square.
set square_east [expr {$square_x + $side}]
set_io_pin_constraint -pin_names [ports {est_*}] \
  -region [format "bottom:%.3f-%.3f" $square_x [expr {$square_x + 0.55 * $side}]] -group -order
set_io_pin_constraint -pin_names [ports {clk_* rst_* scan_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$square_x + 0.55 * $side}] [expr {$square_x + 0.65 * $side}]] -group -order
set_io_pin_constraint -pin_names [ports {cfg_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$square_x + 0.65 * $side}] $square_east] -group -order

# The equalized output leaves on the notch's inner vertical edge, inside the
# bounding box, so its pins are placed one by one up from the notch's lower
# end, on every fourth M4 track.
set equalized [ports {eq_*}]
set pin_length 0.200
set pitch      0.192
set y [expr {$notch_y + 2.0}]
foreach name $equalized {
  set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M4 \
    -location [list [expr {$notch_x - $pin_length / 2}] $track] \
    -pin_size [list $pin_length 0.024]
  set y [expr {$y + $pitch}]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: cells %.1f um2, macros and partitions %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_floorplan
