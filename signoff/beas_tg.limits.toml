# beas-tg chip, flat with its pad ring: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; cells is the ceiling, twice that, held at ratio 1.0 below
cells = 62000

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

# table SRAMs: 256x64 and 256x16 in each channel, 256x32 in each channel and shared for the period
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[limits]
# 2% of the supply at 1.25 times the measured peak power
ir_drop_pct = 1.6
# synthesised cells at most the ceiling above
size_ratio = 1.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
max_delay_ns = 7.0

# clocks by mode
[[timing.clock]]
name = "tclk"
modes = ["func", "mbist"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "bclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ev*_beat"
modes = ["func", "mbist"]
period_ns = 14.544
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ev*_clk"
modes = ["func", "mbist"]
period_ns = 14.544
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# vector bus on bclk
[[timing.port]]
name = "vec_*"
modes = ["func", "mbist"]
input_ns = [2.0, 13.0]
output_ns = [-2.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# event bus on its forwarded clock
[[timing.port]]
name = "ev*_data*"
modes = ["func", "mbist"]
output_ns = [-1.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 5000

# SPI on spi_sck
[[timing.port]]
name = "spi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# scan-in on the vector pads, scan-out on the event pads, at 25 MHz
[[timing.port]]
name = "vec_data*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.port]]
name = "ev*_data*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# clocks, reset and test control
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

[[goal]]
figure = "bench_vector_rate_mhz"
min = 50.0

[[goal]]
figure = "bench_first_edge_latency_clocks"
max = 20

# square die set by the 83-pad ring (2.4 mm side); the 52% core utilization needs less
[[goal]]
figure = "die_area_um2"
max = 5760000
