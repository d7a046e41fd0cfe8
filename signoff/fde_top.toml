# ==============================================================================
# fde_top.toml: sign-off configuration of the top level
# ==============================================================================
include  = "signoff/fde_top.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/fde_top/1_synth.v"
odb   = "build/fde_top/6_final.odb"
gds   = "build/fde_top/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fde_antenna"
lef   = "build/fde_antenna/fde_antenna.lef"
gds   = "build/fde_antenna/6_final.gds"
lib   = { slow = "build/fde_antenna/fde_antenna_slow.lib", typical = "build/fde_antenna/fde_antenna_typical.lib", fast = "build/fde_antenna/fde_antenna_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fde_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fde_top.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_cfg_in", "scan_cfg_out"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------
# The scan ports carry no functional data; half the core period each way keeps
# them timed in func. The register port's chain shifts on clk_cfg like the port.
[[timing.port]]
name      = "scan_cfg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
