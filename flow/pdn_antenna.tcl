# ==============================================================================
#  pdn_antenna.tcl : power grid of the partition up to M6
# ==============================================================================

source $::env(PROJECT_DIR)/flow/common.tcl

load_stage 2_floorplan
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Standard cell grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps across the whole core and over the macros,
# and M6 straps that become the partition's supply pins for the top's M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
#  SRAM macros
# ------------------------------------------------------------------------------

# The macros' supply rails run east-west on M4 across their whole width, so the
# core's M5 straps crossing them pick them up through M4-M5 vias.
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
