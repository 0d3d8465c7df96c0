# beas_tg sign-off configuration

include = ["signoff/beas_tg.limits.toml", "signoff/beas_tg.common.toml"]
design = "design.json"

[vars]
build = "build/beas_tg"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# SRAM core model with fault injection
# It behaves as the kit's core and replaces it in every simulation of the bench. The bench gives it faults
# through the package in the same file, which a locked [[macro]] entry cannot name as a model.
[sim]
models = ["tb/sram_fault_model.sv"]

# The memory test clock gate held open, which only the assertion in tg_mbist sees
[[fault]]
name = "mbist_gate_open"
build = "sed -i \"s/clock_enable <= mbist_select || start_request || running || finishing;/clock_enable <= 1'b1;/\" rtl/tg_mbist.sv"
fails = "bench"

# Reads issued only while fewer than two sets are held, as with a two-entry ready buffer
[[fault]]
name = "prefetch_two_sets"
build = "sed -i 's/!(&reserved)/!reserved[1]/' rtl/tg_prefetch.sv"
fails = "bench"

# TABLE_COMMAND decoded from bits 1:0 alone
[[fault]]
name = "table_command_low_bits"
build = "sed -i \"s/(write_data == 16'd1) || (write_data == 16'd2)/(write_data[1:0] == 2'd1) || (write_data[1:0] == 2'd2)/\" rtl/tg_regs.sv"
fails = "bench"

# The overflow toggle's receiver reset by the tclk domain reset
[[fault]]
name = "overflow_receiver_domain_reset"
build = "sed -i 's/tclk_por_n)/tclk_rst_n)/g; s/!tclk_por_n/!tclk_rst_n/g' rtl/tg_vector_fifo.sv"
fails = "bench"

# The merger's wrap-around compare of head clocks with OR for the second XOR
[[fault]]
name = "merger_wrap_compare"
build = "sed -i '/assign first_is_earlier/s/ ^ (/ | (/' rtl/tg_history_queue.sv"
fails = "bench"

# A RESET_TCLK start that arrives during a running sequence dropped instead of kept
[[fault]]
name = "queued_tclk_reset_dropped"
build = "sed -i '/pending_tclk <= 1/{n;s/state == IDLE/state != IDLE/}' rtl/tg_clock_reset.sv"
fails = "bench"
