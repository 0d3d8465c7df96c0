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

