# Tupungato-WSI tile, narrow derivative: limits of the specification
kind = "block"
kit  = "asap7"
cells = 24000                       # ceiling: twice the planned 12,000 cells of the tile's own level (the spine)

[limits]
ir_drop_pct = 2.5                   # the tile's share of the 3% rail budget; each slice holds 0.5%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

# cfg_clk: 100 MHz in every mode, asynchronous to core_clk
[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "shift", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# West link interface
[[timing.port]]
name      = ["link_credit*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = ["link_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.40]

# East row interface
[[timing.port]]
name     = ["row_credit*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.50]

[[timing.port]]
name      = ["row_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.55]

# Register port on cfg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "shift", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port: board-side driver and load, and the budget of test ports
[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0
input_pct  = [0, 40]
output_pct = [0, 40]

# Throughput, latency and memory test, from the bench's FIGURE lines
[[goal]]
figure = "bench_flits_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_latency_cycles"
max    = 12

[[goal]]
figure = "bench_bist_cycles"
max    = 3000

# Derivative outline: eight slices of the narrow outline, 10.8 um channels,
# the spine and the same port margins give a die of 145.584 x 496.8 um
# (72,326.1 um2)
[[goal]]
figure = "die_area_um2"
min    = 71580
max    = 72330
