kind = "block"
kit = "ihp-sg13g2"
cells = 62000                          # twice the planned 31,000

[limits]
# 2% per rail at 1.25 times the peak workload's power. Static drop is linear in current, so 2 / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# ADC BUS
[[timing.port]]
name = "adc_d*"
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

# SPI, AGAINST THE OPPOSITE EDGE
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [9.0, 9.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [9.0, 9.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [8.0, 8.0]
against = "pin"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lost_samples"          # FIGURE lost_samples, every receiver at 50 MS/s
max = 0

[[goal]]
figure = "bench_write_latency_cycles"  # FIGURE write_latency_cycles, dwell end to corrected values written
max = 120

[[goal]]
figure = "bench_settle_latency_cycles" # FIGURE settle_latency_cycles, block end to first dwell sample
max = 8

# OUTLINE
# Set at RTL freeze from 53% starting utilization: core 2,486 um and die 3,186 um on a side.
[[goal]]
figure = "die_area_um2"
max = 10150596
