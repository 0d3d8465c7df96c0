# beas_tg release 1.1 sign-off configuration

include = ["signoff/beas_tg.limits.toml", "signoff/beas_tg.common.toml"]
design = "build/eco/src/design.json"

[vars]
build = "build/eco/layout"

# The synthesis of the patched RTL, so that equiv proves the patched layout against it
[files]
synth = "build/eco/synth/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# SRAM core model with fault injection, as patched for the read that does not fire
[sim]
models = ["build/eco/src/tb/sram_fault_model.sv"]

# Release 1.0 layout as handed over
[frozen]
start = "build/eco/base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "Release 1.1 changes only metal and via masks: spare cells of the 1.0 layout are connected by new wires, and every cell keeps its master and place."

# Metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The memory test clock gate held open, which only the assertion in tg_mbist sees
[[fault]]
name = "mbist_gate_open"
build = "make eco-source && sed -i \"s/clock_enable <= mbist_select || start_request || running || finishing;/clock_enable <= 1'b1;/\" build/eco/src/rtl/tg_mbist.sv"
fails = "bench"
