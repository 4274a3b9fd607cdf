kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times the power-virus power, read at 1.0 times (static drop is linear in current)

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# PORTS IN FUNCTIONAL AND BIST MODES
[[timing.port]]
name = ["rx_*"]                    # receive stream, west; rx_tready is its only output
modes = ["func", "bist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["host_*"]                  # AXI4 write master, east
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["sq_*", "cpl_*", "r2t_*"]  # submission, record and R2T ports, north
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["desc_*"]                  # descriptor post port, south
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]                       # clock, reset, scan and BIST controls
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_rx_beats_per_cycle"          # H2CData of 256 bytes or more
min = 1.0

[[goal]]
figure = "bench_cycles_per_capsule"
max = 4.0

[[goal]]
figure = "bench_cycles_per_r2t"
max = 2.0

[[goal]]
figure = "bench_h2c_to_r2t_cycles"           # last header beat to R2T or error descriptor, no contention
max = 7

[[goal]]
figure = "macro_power_mw"                    # twelve SRAMs at no less than 2.5 mW each
min = 30.0

# OUTLINE
[[goal]]
figure = "die_area_um2"                      # die of 274.860 x 184.680 um, fixed at RTL freeze: 3:2 core at 52% starting utilization
min = 50760.0
max = 50762.5
