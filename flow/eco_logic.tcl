# ==============================================================================
#  eco_logic.tcl : maps the antenna-enable ECO logic to RVT cells
# ==============================================================================

yosys -import

set out      $::env(ECO_DIR)
set platform $::env(PLATFORM_DIR)
source $out/estimate_nets.tcl

# Slow-corner RVT views, unpacked for ABC
file mkdir $out/lib
set libraries {}
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
  set name asap7sc7p5t_${group}_RVT_SS_nldm_${date}.lib
  exec gzip -dc $platform/lib/NLDM/$name.gz > $out/lib/$name
  lappend libraries $out/lib/$name
}

# The cells that the logic instantiates stay as they are.
foreach library $libraries {
  read_liberty -lib $library
}
read_verilog $::env(PROJECT_DIR)/eco/ant_en_logic.v
chparam -set ESTIMATE_INVERTED $estimate_inverted ant_en_logic
synth -top ant_en_logic -flatten

# The flow's cell bars hold here too.
set options {}
foreach library $libraries {
  lappend options -liberty $library
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
  lappend options -dont_use $pattern
}
abc {*}$options
opt_clean -purge
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
stat {*}[concat {*}[lmap library $libraries {list -liberty $library}]]
write_verilog -noattr -noexpr $out/eco_logic.v
