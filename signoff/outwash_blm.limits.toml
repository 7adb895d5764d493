# Outwash-BLM sign-off limits, from the Outwash-BLM requirements (targets)
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 placed cells; this is a ceiling at twice that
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

[limits]
# 2 % per rail at 1.25 times the peak workload's power is 1.6 % at that power,
# since static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# crossings and asynchronous inputs: one core period at most
max_delay_ns = 8.316

# clocks

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fe_a_clk"
modes = ["func", "bist"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fe_b_clk"
modes = ["func", "bist"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# front-end groups, double data rate against the forwarded clock at its pin

[[timing.port]]
name = ["fe_a_data*", "fe_a_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 5.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["fe_b_data*", "fe_b_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 5.0]
both_edges = true
against = "pin"

# spi

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
against = "pin"

# permits and interrupt: clock-to-pad at most 12 ns, so 8.316 - 12 = -3.684 ns

[[timing.port]]
name = ["permit_*", "irq"]
modes = ["func", "bist"]
output_ns = [0.0, -3.684]
against = "pin"

# tester budgets at the 20 MHz test clock

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# board drivers and loads

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# throughput: six channels every three core cycles, without stall

[[goal]]
figure = "bench_cycles_per_slot"
max = 3.0

[[goal]]
figure = "bench_lost_slots"
max = 0

# outline fixed at RTL freeze for 52 % core utilization on the final database:
# a die of 2749 um square (core 1986.72 x 1988.28 um)

[[goal]]
figure = "die_area_um2"
max = 7557001.5
