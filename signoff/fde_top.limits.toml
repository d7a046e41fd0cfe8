# fde_top: four-antenna frequency-domain equalizer engine, top level
kind = "block"
kit  = "asap7"

# planned size of the top's own logic: twice the 16,000-cell estimate
cells = 32000

[limits]
ir_drop_pct = 2.0        # top share of the 2.5% per-rail budget; each partition holds 0.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"  # M8 and M9 carry power only

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.176     # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 10.0      # register port, asynchronous to clk_core
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0      # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

# ---------------------------------------------------------------- port budgets
[[timing.port]]
name      = "smp_*"        # sample streams, west edge
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "est_*"        # channel estimates, south edge
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "eq_*"         # equalized output, inner vertical edge of the notch
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "cfg_*"        # register port on clk_cfg, south edge
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"            # every port while shifting
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"            # drive and load of every other port (clocks, resets, scan) in every mode
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- macros for IR analysis
[power.macro_mw]
fakeram_256x128 = 2.8

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_symbol_cycles"     # OFDM symbol period at 1,024 points, all antennas
max    = 1335

[[goal]]
figure = "bench_sc_block_cycles"   # mean single-carrier block period at 1,024 points
max    = 1670

# ---------------------------------------------------------------- outline, frozen at RTL freeze
[[goal]]
figure = "die_area_um2"            # 476.28 x 317.52 um bounding box of the L
max    = 151229
