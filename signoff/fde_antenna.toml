# ==============================================================================
# fde_antenna.toml: sign-off configuration of the antenna partition
# ==============================================================================
include  = "signoff/fde_antenna.limits.toml"
design   = "designs/fde_antenna.json"
patience = 4

# The build folder can be pointed at a copy of a finished run (-D build=...).
[vars]
build = "build/fde_antenna"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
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
sdc  = ["constraints/fde_antenna.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fde_antenna.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every partition port is registered next to its pin band, so the partition
# keeps 470 ps of the period and the top's channel wiring gets 706 ps. The scan
# ports take half the period each way in func; the first entry that matches a
# port binds, so theirs comes first.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
