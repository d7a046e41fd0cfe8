# ==============================================================================
#  fde_top.sdc : equalizer top constraints, func and shift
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
set cfg_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_cfg}]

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
# would otherwise count it into every arc and the next level would count it again.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The estimate and staging buffers have typical views only, so they carry twice
# the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
#  Interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]

set samples_in   [get_ports {smp_valid* smp_data*}]
set samples_out  [get_ports {smp_ready*}]
set estimates_in  [get_ports {est_valid est_antenna* est_addr* est_data*}]
set estimates_out [get_ports {est_ready}]
set equalized_in  [get_ports {eq_ready}]
set equalized_out [get_ports {eq_valid eq_data* eq_first eq_last}]
set register_in   [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_out  [get_ports {cfg_rdata* cfg_ack}]
set scan_in       [get_ports {scan_en scan_in*}]
set scan_out      [get_ports {scan_out*}]
set scan_cfg_in   [get_ports {scan_cfg_in}]
set scan_cfg_out  [get_ports {scan_cfg_out}]

if {$mode eq "func"} {
  set_input_delay  {*}$core -max 530 $samples_in
  set_input_delay  {*}$core -min 0   $samples_in
  set_output_delay {*}$core -max 530 $samples_out
  set_output_delay {*}$core -min 0   $samples_out

  set_input_delay  {*}$core -max 590 $estimates_in
  set_input_delay  {*}$core -min 0   $estimates_in
  set_output_delay {*}$core -max 590 $estimates_out
  set_output_delay {*}$core -min 0   $estimates_out

  set_input_delay  {*}$core -max 470 $equalized_in
  set_input_delay  {*}$core -min 0   $equalized_in
  set_output_delay {*}$core -max 470 $equalized_out
  set_output_delay {*}$core -min 0   $equalized_out

  set_input_delay  {*}$cfg -max 4000 $register_in
  set_input_delay  {*}$cfg -min 0    $register_in
  set_output_delay {*}$cfg -max 4000 $register_out
  set_output_delay {*}$cfg -min 0    $register_out

  # The scan ports carry no functional data. Half the core period each way
  # keeps them timed in func and leaves the scan enable tree room to settle.
  set_input_delay  {*}$core -max 588 $scan_in
  set_input_delay  {*}$core -min 0   $scan_in
  set_output_delay {*}$core -max 588 $scan_out
  set_output_delay {*}$core -min 0   $scan_out

  # The register port's own chain shifts on clk_cfg, as the port does.
  set_input_delay  {*}$cfg -max 4000 $scan_cfg_in
  set_input_delay  {*}$cfg -min 0    $scan_cfg_in
  set_output_delay {*}$cfg -max 4000 $scan_cfg_out
  set_output_delay {*}$cfg -min 0    $scan_cfg_out
} else {
  set core_in  [concat $samples_in $estimates_in $equalized_in $scan_in]
  set core_out [concat $samples_out $estimates_out $equalized_out $scan_out]
  set_input_delay  {*}$core -max 4000 $core_in
  set_input_delay  {*}$core -min 0    $core_in
  set_output_delay {*}$core -max 4000 $core_out
  set_output_delay {*}$core -min 0    $core_out

  set cfg_in  [concat $register_in $scan_cfg_in]
  set cfg_out [concat $register_out $scan_cfg_out]
  set_input_delay  {*}$cfg -max 4000 $cfg_in
  set_input_delay  {*}$cfg -min 0    $cfg_in
  set_output_delay {*}$cfg -max 4000 $cfg_out
  set_output_delay {*}$cfg -min 0    $cfg_out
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

# ------------------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------------------

# The reset pins are asynchronous and reach only the clear pins of their reset
# synchronizers. Their assertion is bounded to one core period so that both
# stages of a synchronizer clear together, and no hold check applies to an
# asynchronous pin.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ------------------------------------------------------------------------------
#  Clock crossing
# ------------------------------------------------------------------------------

# clk_core and clk_cfg are asynchronous. The register port crosses by a
# synchronized request and acknowledge with data held for the whole handshake,
# so each crossing path is bounded to one core period, well inside the two
# destination cycles of the synchronizer, and its hold check is meaningless.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# The crossing bound above would also catch scan_en, timed against clk_core,
# at the scan enable pins of the clk_cfg flops, and it outranks the multicycle
# path. The flow gives that pin-to-clock path the same eight core periods.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay [expr {8 * $core_period}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_clocks clk_cfg]
}

