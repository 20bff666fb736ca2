# Kostanay-TEP top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 12,500 cells of the top's own logic
cells = 25000

# Static drop: the top's share of the 2% per rail
[limits]
ir_drop_pct = 1.0

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Data nets; the 0.4 ns clock-net limit is measured by the project
[timing]
max_slew_ns = 0.8

# Main clock, 137.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

# AHB-Lite fabric clock, 40 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.22]

# Scan shift, 20 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# South: samples from the digitizer interface
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# North: primitives to the link serializer
[[timing.port]]
name = ["prim_*"]
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# West: AHB-Lite on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# East: trigger accept and readout
[[timing.port]]
name = ["trg_*", "ro_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Pass-through: both neighbors are far
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 50

# Test and other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift, against the tester's 20 MHz clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The slow corner is timed on the derived end-of-life library
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Eight samples in and one primitive frame out every cycle
[[goal]]
figure = "bench_frames_per_cycle"
min = 1.0

# Sample to primitive
[[goal]]
figure = "bench_latency_cycles"
max = 16

# Pass-through
[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# Outline at the 52% starting utilization (3704.16 x 1852.20 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 6860900
