# fde_antenna: one antenna partition of the frequency-domain equalizer
kind = "block"
kit  = "asap7"

# planned size: twice the 28,000-cell estimate of one partition
cells = 56000

[limits]
ir_drop_pct = 0.5        # partition share of the 2.5% per-rail budget; the top holds 2.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.176     # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0      # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[power.macro_mw]
fakeregfile_128x64 = 1.6
fakeram7_128x64    = 1.0
fakeram_256x128    = 2.8

# ---------------------------------------------------------------- outline, frozen at RTL freeze
[[goal]]
figure = "die_area_um2"            # 143.37 x 143.37 um, from 54% utilization
max    = 20556
