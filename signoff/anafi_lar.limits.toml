# ANAFI-LAR sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the specified estimate of 32,000 cells
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop scales with current: 2% at 1.25 times the power-virus power is 1.6% at that power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# Scan shift on the adc_clk pad
[[timing.clock]]
name = "adc_clk"
modes = ["scan"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "link", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "link", "bist"]
period_ns = 50
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# ADC bus against its forwarded clock
[[timing.port]]
name = "adc_data*"
modes = ["func", "link", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# Output stream against its own forwarded clock
[[timing.port]]
name = ["out_data*", "out_valid", "out_last"]
modes = ["func", "link", "bist"]
output_ns = [0.0, 4.0]
against = "pin"

# Register ring, 25 ns each way
[[timing.port]]
name = ["ring_din", "ring_frame", "ring_dout"]
modes = ["func", "link", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
against = "pin"

# Board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Sustained workload: every sample through every filter
[[goal]]
figure = "bench_sample_rate_msps"
min = 400

# Outline at RTL freeze: the pad ring sets the width, the memory column the height
[[goal]]
figure = "die_area_um2"
max = 7287500
