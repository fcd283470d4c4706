# Tupungato-WSI slice partition, narrow derivative: limits of the specification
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

# Derivative outline: 60% utilization of the frozen netlist at the frozen
# die height gives a die of 133.488 x 50.760 um (6,775.85 um2); the
# standard outline keeps its own limits at 53%
[[goal]]
figure = "die_area_um2"
min    = 6700
max    = 6780
