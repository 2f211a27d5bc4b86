# ternion: limits of the specification, locked
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # planned 31,000 standard cells; ceiling at twice that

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
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # ring and grid on TopMetal1 and TopMetal2

[decks]
density = true                     # a filled chip

[timing]
max_delay_ns = 8.5                 # crossings and asynchronous inputs: one core period

# core clock, 117.5 MHz from its pad
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# core clock divided by two, for the output registers
[[timing.clock]]
name = "clk_half"
modes = ["func", "bist"]
period_ns = 17.0213
uncertainty_ns = [0.05, 0.25]

# forwarded output clock, core/2
[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 17.0213
uncertainty_ns = [0.05, 0.25]

# ADC forwarded clock, 50 MHz
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# SPI clock, 20 MHz
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

# ADC bus, double data rate
[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [0.8, 4.0]
both_edges = true

[[timing.port]]
name = "adc_frame"
modes = ["func", "bist"]
input_ns = [0.8, 4.0]
both_edges = true

[[timing.port]]
name = "adc_pixel"
modes = ["func", "bist"]
input_ns = [0.8, 4.0]
both_edges = true

# output bus, against the forwarded clock
[[timing.port]]
name = "out_data*"
modes = ["func", "bist"]
output_ns = [-1.0, 7.7]
load_ff = 10000

[[timing.port]]
name = "out_valid"
modes = ["func", "bist"]
output_ns = [-1.0, 7.7]
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["func", "bist"]
load_ff = 10000

# SPI target, mode 0
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

# sustained workload, samples per microsecond at the ADC bus's full rate
[[goal]]
figure = "bench_throughput_msps"
min = 50.0

# pixel's last sample out of the input FIFO to the first byte of its channel-0 result
[[goal]]
figure = "bench_max_latency_cycles"
max = 32

# March C- on all six macros at once, from start to done
[[goal]]
figure = "bench_max_bist_cycles"
max = 5999

# outline: square core at 53% starting utilization, widened to 1,284.5 um
# by the south macro row, and 380.8 um per side of ring, pads and seal ring
[[goal]]
figure = "die_area_um2"
max = 4190000
