# ==============================================================================
#  common.tcl : libraries, corners and databases of every stage
# ==============================================================================

set level    $::env(LEVEL)
set project  $::env(PROJECT_DIR)
set platform $::env(PLATFORM_DIR)
set build    $::env(STAGE_DIR)
set sdc_file $project/constraints/$level.sdc

set macro_masters [dict get {
  fde_antenna {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128}
  fde_top     {fakeram_256x128}
} $level]
set partition_master fde_antenna

set top_layer [dict get {fde_antenna M6 fde_top M7} $level]

set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set row_height   0.270
set site_width   0.054

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

# Standard cells of one corner, RVT and LVT only (the platform copy has no SLVT).
proc cell_libraries {code} {
  global platform
  set files {}
  foreach vt {RVT LVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

# The SRAM macros have a typical view only, which serves every corner and is
# read once per corner (STA-1140). The top reads the partition view written for
# each corner. The kit's newer FF views of the SIMPLE cells name their timing
# groups unlike the SS views, which STA reports for every such arc (STA-1111).
proc read_libraries {{corners {slow fast}}} {
  global platform macro_masters level partition_master
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    set code [dict get {slow SS fast FF typical TT} $corner]
    foreach file [cell_libraries $code] {
      read_liberty -corner $corner $file
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    if {$level eq "fde_top"} {
      read_liberty -corner $corner $::env(PARTITION_DIR)/${partition_master}_$corner.lib
    }
  }
}

proc read_lefs {} {
  global platform macro_masters level partition_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {$level eq "fde_top"} {
    read_lef $::env(PARTITION_DIR)/$partition_master.lef
  }
}

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis, so they take the extraction rules' values.
proc set_parasitics {} {
  global platform top_layer
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
}

# The extractor takes via resistance from the technology, which the kit's LEF
# leaves out, so routed timing came out faster than sign-off's. The platform's
# per-cut values (in kilohm) are set on the cut layers ahead of extraction.
proc set_via_resistance {} {
  global platform
  set file [open $platform/setRC.tcl]
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kilohm]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohm * 1000.0}]
      incr count
    }
  }
  close $file
  require [expr {$count > 0}] "no via resistance found in $platform/setRC.tcl"
}

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------

# A stage starts from the database of the one before, with both corners and
# the level's own constraints.
proc load_stage {name {corners {slow fast}}} {
  global build sdc_file
  read_libraries $corners
  read_db $build/$name.odb
  read_sdc $sdc_file
  set_parasitics
  set_dont_use [get_lib_cells $::env(DONT_USE)]
}

# An uncertainty set on a pin replaces the clock's there, for setup as well as
# hold, so the pins below carry the constraints' setup uncertainty again.
set ::setup_uncertainty 35

# Flat timing at the top read hold at the partition's SRAM data pins 11.4 ps
# worse than the partition's own run, because the macros' late clock leaves
# little pessimism to remove. In the repairs their clock pins carry 30 ps of
# hold uncertainty, the constraints' 10 ps and 20 more, so every SRAM input
# keeps that much more hold slack.
proc sram_hold_uncertainty {} {
  global level macro_masters
  if {$level ne "fde_antenna"} {
    return
  }
  set clock_pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macro_masters} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[string match *clk [get_property $pin lib_pin_name]]} {
        lappend clock_pins $pin
      }
    }
  }
  require [expr {[llength $clock_pins] > 0}] "no SRAM clock pins found"
  set_clock_uncertainty -setup $::setup_uncertainty $clock_pins
  set_clock_uncertainty -hold 30 $clock_pins
  puts "sram_hold_uncertainty: [llength $clock_pins] SRAM clock pins at 30 ps"
}

# Flat timing at the top read hold at the top's registers behind a
# partition's outputs up to 14.3 ps worse than the top's own run on the
# partition's view (bin_data_q[85] at FF: +13.5 ps on the view, -0.8 ps flat),
# since the view's clock-to-output arc holds no pessimism to remove for the
# partition's own clock path. In the repairs those registers' clock pins carry
# 30 ps of hold uncertainty, the constraints' 10 ps and 20 more, which covers
# the 14.3 ps with 5.7 ps to spare.
proc boundary_hold_uncertainty {} {
  global level partition_master
  if {$level ne "fde_top"} {
    return
  }
  set partitions [get_cells -filter "ref_name == $partition_master"]
  require [expr {[llength $partitions] > 0}] "no partitions found"
  set clock_pins {}
  foreach path [find_timing_paths -from $partitions -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cell] != 1 || [get_property $cell ref_name] eq $partition_master} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  require [expr {[dict size $clock_pins] > 0}] "no top registers found behind the partition outputs"
  set_clock_uncertainty -setup $::setup_uncertainty [dict values $clock_pins]
  set_clock_uncertainty -hold 30 [dict values $clock_pins]
  puts "boundary_hold_uncertainty: [dict size $clock_pins] register clock pins at 30 ps"
}

# Every output port that switches needs a buffer of its own. A scan chain can
# end on a flop right beside its port, with no wire long enough to be buffered,
# and the chain's last flop is joined to its port after placement. The buffer
# is set at the port and a later detailed placement legalizes it. The repairs
# may take such a buffer out again, so the stages that repair call this once
# more afterwards; a port already driven by a buffer is left alone.
proc buffer_output_ports {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
    set inner [odb::dbNet_create $block "port_buffer_net_$added"]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    foreach iterm [$net getITerms] {
      if {$iterm ne [$buffer findITerm Y] && [$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "buffer_output_ports: buffer on port [$bterm getName] after [[$driver getInst] getName]"
    incr added
  }
  global_connect
  return $added
}

# The partition's hold repair may use the kit's smallest delay cell, HB1xp67,
# which the platform's *xp* pattern bars. It gives the delay of a BUFx2 in 80%
# of its area: with BUFx2 alone the routed partition stood at 54.02% against
# the 54% target. HB4xp67, chosen when every delay cell was free, took 160 ps
# at SS into an SRAM data pin and cost 10 ps of setup there. Setup repair
# never gets the delay cell.
proc hold_delay_cells {free} {
  global level
  if {$level ne "fde_antenna"} {
    return
  }
  set cells [get_lib_cells HB1xp67_ASAP7_75t_*]
  require [expr {[llength $cells] > 0}] "no delay cells found"
  if {$free} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# The final database, DEF, netlist and, unless told otherwise, the parasitics
# of every corner. Extraction drops the router's patches from the block, so
# every view of the layout is written ahead of it. One set of extraction rules
# serves every corner, so each corner's SPEF is the same extraction under its
# own name.
proc write_final_views {{extract 1}} {
  global build platform
  save_stage 6_final
  write_def $build/6_final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/6_final.v
  if {!$extract} {
    return
  }
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final_slow.spef
  file copy -force $build/6_final_slow.spef $build/6_final_typical.spef
  file copy -force $build/6_final_slow.spef $build/6_final_fast.spef
}

# Stops the stage with a message when a floorplan or netlist assumption fails.
proc require {condition message} {
  if {!$condition} {
    puts "ERROR: $message"
    exit 1
  }
}

proc masters_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
