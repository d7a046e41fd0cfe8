# ==============================================================================
#  pdn_top.tcl : power grid of the top up to M9
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

load_stage 2_floorplan

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Top grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 and M5/M6 straps as in the partitions, M7 straps that also
# cross the partitions' M6 supply pins, and M8/M9 straps for the bumps. The via
# arrays between M6 and M7 and between M8 and M9 are spread apart, because the
# stock cut spacing breaks the V6 and V8 rules. M8 and M9 are at their widest
# (2 um) and as close as the 1 um wide-metal spacing allows, 6 um a pair, since
# M9 carries each bump's current sideways at 0.4 ohm a square.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch  5.40 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch  6.00 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch  6.00 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
#  Partitions
# ------------------------------------------------------------------------------

define_pdn_grid -name partitions -macro -cells $partition_master -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
#  SRAM macros
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells $macro_masters -orient {R0 MY} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/3_pdn_$net.rpt
}

save_stage 3_pdn
