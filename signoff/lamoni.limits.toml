kind = "block"
kit = "ihp-sg13g2"
cells = 300000                 # twice the corrected planned 150,000: synthesis settings alone move the count by half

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
ir_drop_pct = 1.6              # 2% per rail at 1.25 times full-load power; static drop scales with current

# Signals stay on Metal1 to Metal5. No top_layer is set here, since the routing
# check counts port pins, and every signal port of the chip lies on its bond
# pad on TopMetal2. The project's own check of the final DEF's signal wires holds it.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true                 # the die is filled

[timing]
max_delay_ns = 8.333           # crossings and asynchronous inputs settle within one core period

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "bist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# LINK PORTS
[[timing.port]]
name = ["link_rx*"]
modes = ["func", "bist", "shift"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = ["link_tx*"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 13.0]
load_ff = 10000

# SPI PORTS
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 40.0]
load_ff = 5000

# TARGETS FROM THE BENCH
[[goal]]
figure = "bench_token_period"  # FIGURE token_period: worst average core cycles per data token over the 32 inputs and 32 outputs at full load
max = 32.0

[[goal]]
figure = "bench_header_latency"  # FIGURE header_latency: worst uncontended core cycles, last header token out of the receive FIFO to first token into the transmit FIFO
max = 24.0

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"        # 3,325 um square: 53% utilization at the first floorplan of the frozen RTL
max = 11055625
