# Gedrite-SEC 133 MHz speed grade, specification limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the first estimate of 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# crossings and reset pins are bound to one core period of 7.5 ns
[timing]
max_delay_ns = 7.5

# core clock, 133.33 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# sensor link, asynchronous to clk
[[timing.clock]]
name = "sns_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# shot stream and read port, west
[[timing.port]]
name = ["pkt_*", "rd_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# deflection word, east
[[timing.port]]
name = ["dfl_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

# sensor link, south
[[timing.port]]
name = ["sns_*"]
modes = ["func"]
input_ns = [0.0, 11.0]

# throughput of the sustained workload at 7.5 ns: three corrector lanes, one shot a lane every 12 cycles,
# 33.33 Mshot/s over the steady window
[[goal]]
figure = "bench_shot_rate_mshot_s"
min = 33.3

[[goal]]
figure = "bench_lanes"
min = 3

[[goal]]
figure = "shot_rate_per_lane_mshot_s"
value = "bench_shot_rate_mshot_s / bench_lanes"
min = 11.1

# fixed latencies, in core cycles as for every part
[[goal]]
figure = "bench_max_shot_latency_cycles"
max = 20

[[goal]]
figure = "bench_max_kalman_update_cycles"
max = 40

# release 1.2's outline, so that the chip can take the grade in release 1.2's slot: die 2662.56 x 1338.12 um
# around a core of 2643.36 x 1323.00 um, with the pins on the same sides and in the same order
[[goal]]
figure = "die_area_um2"
max = 3562825

# workload power at 7.5 ns, measured on the whole of the testbench's sustained workload at the typical
# corner: release 1.1's goal of 48 mW at 8.333 ns, scaled to the same energy a cycle
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 53.3
