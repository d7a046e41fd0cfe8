# ==============================================================================
#  fde_antenna.sdc : antenna partition constraints, func and shift
# ==============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# scan_en is held at 0 in func. In shift the scan flops' SE pins are held at 1
# and scan_en stays free: a clock gate whose SE is held at 1 passes no clock
# edge in OpenSTA, so a case on the port would leave every register behind a
# gate unclocked. scan_en is then timed in shift into the gates' SE pins. The
# implementation flow runs without SIGNOFF_MODE and leaves scan_en free, so
# that the shift paths get hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    set scan_enables {}
    foreach flop [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"] {
      lappend scan_enables {*}[get_pins -of_objects $flop -filter "lib_pin_name == SE"]
    }
    set_case_analysis 1 $scan_enables
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ------------------------------------------------------------------------------
#  Drivers, loads and derates
# ------------------------------------------------------------------------------

# Abstract views are written without the driving cell, because the timing model
# would otherwise count it into every arc and the top would count it again.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have typical views only, so they carry twice the derate.
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
#  Interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set inputs [get_ports {rst_core_n smp_valid smp_data* wgt_* twd_valid twd_addr* twd_data* seq_start seq_transform seq_inverse seq_readout* seq_refill* seq_log2n* seq_stall ld_*}]
set outputs [get_ports {smp_ready twd_ready seq_done bin_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

if {$mode eq "func"} {
  # Every port is registered inside the partition, next to its pin band, so the
  # partition keeps 470 ps of the period and the top gets 706 ps for its channel
  # wiring from the crossbar, the sequencer and the channel-inverse lanes.
  set_input_delay  {*}$core -max 706 $inputs
  set_input_delay  {*}$core -min 0   $inputs
  set_output_delay {*}$core -max 706 $outputs
  set_output_delay {*}$core -min 0   $outputs

  # The scan ports carry no functional data. Half the period each way keeps
  # them timed in func and leaves the scan enable tree room to settle.
  set_input_delay  {*}$core -max 588 $scan_inputs
  set_input_delay  {*}$core -min 0   $scan_inputs
  set_output_delay {*}$core -max 588 $scan_outputs
  set_output_delay {*}$core -min 0   $scan_outputs
} else {
  set_input_delay  {*}$core -max 4000 [concat $inputs $scan_inputs]
  set_input_delay  {*}$core -min 0    [concat $inputs $scan_inputs]
  set_output_delay {*}$core -max 4000 [concat $outputs $scan_outputs]
  set_output_delay {*}$core -min 0    [concat $outputs $scan_outputs]
}

# ------------------------------------------------------------------------------
#  Scan enable in the flow
# ------------------------------------------------------------------------------

# Without SIGNOFF_MODE the flow leaves scan_en free. It changes only between
# shift and capture and is timed in shift at 10 ns, so the flow gives its paths
# eight core periods instead of one. Sign-off always sets a mode.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold  7 -from [get_ports scan_en]
}
