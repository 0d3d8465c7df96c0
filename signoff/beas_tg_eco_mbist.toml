# beas_tg memory test alone, on a patched source copy

include = ["signoff/beas_tg.limits.toml", "signoff/beas_tg.common.toml"]
design = "$source/design_mbist.json"

# eco/escape.sh sets the copy and writes its design_mbist.json, which runs only +test=mbist
[vars]
source = "build/eco/escape/release_1_1"

# SRAM core model with fault injection, as the copy's bench patch leaves it
[sim]
models = ["$source/tb/sram_fault_model.sv"]
