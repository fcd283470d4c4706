# Tupungato-WSI slice partition: limits of the specification
kind = "block"
kit  = "asap7"
cells = 48000                       # ceiling: twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 0.5                   # the slice's share of the 3% rail budget; the tile holds 2.5%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # assumed power of each staging macro

# core_clk: 1.0 GHz in functional and memory-test modes, 100 MHz in scan shift
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 53% utilization of the frozen netlist gives
# a die of 150.768 x 50.760 um (7,652.98 um2); it may not grow or shrink
[[goal]]
figure = "die_area_um2"
min    = 7600
max    = 7653
