# Bergamot-PSW sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 instances

# CLOCKS
[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.428                  # 700 MHz, asynchronous to gclk
uncertainty_ns = [0.008, 0.043]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.043]

# PORTS
[[timing.port]]
name = ["gclk", "fclk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bin_*"                     # binner link, gclk
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cp_*"                      # flush request and status, gclk
modes = ["func"]
output_ns = [0.0, 0.39]
load_ff = 5

[[timing.port]]
name = "axi_*"                     # AXI4 write, fclk
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                         # scan shift: every port against scan_clk
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"                         # functional mode: scan and reset pins
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# POWER
[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram_256x128 = 3.0     # context and tail banks
macro_mw.fakeregfile_128x64 = 2.0  # FIFO

# ROUTING
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_records_per_lane_cycle"
min = 1.0

# OUTLINE, fixed at RTL freeze: 289.062 x 181.440 um die with the north-east notch
[[goal]]
figure = "die_area_um2"
max = 52447.5
