# Kostanay-TEP lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 18,000 cells of one lane
cells = 36000

# Static drop: the lane's share of the 2% per rail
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

# Scan shift, 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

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

# Outline at the 52% starting utilization (1079.52 x 721.98 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 779400
