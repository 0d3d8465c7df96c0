# beas_tg sign-off settings shared by release 1.0 and its ECO

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/beas_tg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beas_tg_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/beas_tg_mbist.sdc"]

# Output pads into the board load
[[timing.macro_pin]]
name = ["u_pad_ev*_data_*.u_cell/pad", "u_pad_ev*_clk.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_vec_stall.u_cell/pad"]
reason = "The board loads the event and SPI pads with 5 pF and vec_stall with 10 pF, above the 2.1 pF (16 mA) and 2.6 pF (30 mA) max_capacitance of the pad Liberty, whose delay tables reach 15 pF and 30 pF."

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["test_mode"]
reason = "test_mode enters through u_test_mode_sync on tclk."

[[crossing]]
scheme = "other"
from = ["test_mode"]
to = ["u_core.u_clock_reset.u_test_mode_sync.*"]
reason = "test_mode high also holds the test-mode synchronizer out of reset, so that rst_n pulsed during test cannot drop the test clocks. It is a static pin on the tester."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.*"]
reason = "spi_sck runs only inside a frame. The frame logic is reset while spi_cs_n is high, and the host keeps 20 ns between spi_cs_n and the nearest spi_sck rise. In test mode the reset follows rst_n alone, but the gates that select it still join spi_cs_n."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "The SPI frame logic and its holding registers are reset straight from rst_n, because spi_sck runs only inside a frame. The host keeps 100 ns from the release of rst_n to the first spi_cs_n fall."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is released in each clock through a reset synchronizer, and outside test mode it also clears the test-mode synchronizer."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vector_fifo.write_gray", "u_core.u_vector_fifo.write_pointer[4]", "u_core.u_vector_fifo.read_gray", "u_core.u_vector_fifo.overflow_toggle"]
reason = "Gray-coded FIFO pointers and the overflow toggle, each bit through tg_sync in the far clock. Synthesis merges the top Gray bit of the write pointer with write_pointer[4], which it equals."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vector_fifo.storage"]
reason = "A FIFO word is read only after its write pointer has crossed through u_write_gray_sync. After a domain reset this holds only with bclk above about 34 MHz, because the flush does not clear the synchronized write pointer, which must take the cleared pointer before tclk_flush falls."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.tclk_flush", "u_core.bclk_flush"]
reason = "The flush request and its acknowledge cross through u_bclk_flush_sync and u_flush_ack_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle"]
reason = "SPI write and read requests are toggles, taken into tclk through u_write_sync and u_read_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_address", "u_core.u_spi.write_data", "u_core.u_spi.read_address"]
reason = "The SPI holding registers change only with their toggle, and tclk reads them after the toggle has crossed."

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.read_value"]
reason = "read_value is loaded in tclk a few clocks after the read toggle of rising edge 8 crosses, long before the SPI shift register takes it at rising edge 16, and it holds until the next read."

# Scan inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["vec_data[0]", "vec_data[1]", "vec_data[2]", "vec_data[3]", "ev0_data[0]", "ev0_data[1]", "ev1_data[0]", "ev1_data[1]"]
stage = "layout"
reason = "Layout swaps the flops for scan flops on scan_en and stitches four chains from vec_data[3:0] to ev0_data[1:0] and ev1_data[1:0]. Synthesis folds the RTL's constant scan-out into a gate of test_mode_synced and the beat bit, which the stitching replaces with a mux that takes the chain in test mode."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1, RESET_B tied high) where a chain passes from one clock tree to another of the same edge. Each opens in the inactive half of its launching clock, so the next flop has half a shift period of hold against the skew between the trees."

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
