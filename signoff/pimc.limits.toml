# Mistletoe-PIMC sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned at about 50,000 cells; this setting is twice that, and trial
# synthesis at TAPS = 3 gave about 89,000
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for analysis. Live and master tables share one macro, so each
# fakeram7_256x32 is analysed at the live-table figure of 3 mW.
[power]
macro_mw = { fakeram7_256x32 = 3.0, fakeram_256x64 = 2.0 }

# Functional clocks, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_dp"]
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_d2"]
modes = ["func"]
period_ns = 1.8084
uncertainty_ns = [0.008, 0.054]

[[timing.clock]]
name = ["clk_d4"]
modes = ["func"]
period_ns = 3.6168
uncertainty_ns = [0.008, 0.108]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift at 100 MHz on the clk_dp pin, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge: TX reference and RX in, 400 ps on clk_dp
[[timing.port]]
name = ["tx_*", "rx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# East edge: corrected RX out and the framer's idle strobe, 450 ps on clk_dp
[[timing.port]]
name = ["rx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["framer_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# North edge: register ring, 4.5 ns on clk_cfg
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput: one branch-sample per clk_d2 cycle on eight of nine
[[goal]]
figure = "bench_rx_msps"
min = 491.5

# Outline at RTL freeze: core 262.548 x 119.340 um at 54% starting
# utilization and 2.2:1, long side west to east; die 266.868 x 123.660 um
[[goal]]
figure = "die_area_um2"
max = 33001.0
