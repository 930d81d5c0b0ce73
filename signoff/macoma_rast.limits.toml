# Macoma-RAST sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0

[timing]
max_delay_ns = 0.94

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# update port, from the distant render backends
[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.376]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# triangle, coefficient and tile ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# neighbour drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latencies, measured by the testbench
[[goal]]
figure = "bench_quads_per_cycle"
min = 0.85

[[goal]]
figure = "bench_max_quad_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_update_visibility_cycles"
max = 6

# outline frozen at RTL freeze: 4:1 die of 442.80 x 110.70 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 49018
