kind = "block"
kit = "asap7"
cells = 94000                      # ceiling, twice the 47,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power]
macro_mw.fakeram_256x64 = 3.0      # every macro counted as accessed every cycle

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# PORTS

[[timing.port]]
name = ["req_*", "rsp_*", "slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["binv_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT, LATENCY AND DRAIN

[[goal]]
figure = "bench_requests_per_cycle"
min = 0.99

[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_drain_idle_cycles"
max = 2000

[[goal]]
figure = "bench_max_drain_loaded_cycles"
max = 20000

# OUTLINE
# Fixed at RTL freeze: 53% utilization of the freeze netlist at 1.4:1 gives a
# die of 197.127 x 141.893 um (27,970.9 um2).

[[goal]]
figure = "die_area_um2"
max = 27971
