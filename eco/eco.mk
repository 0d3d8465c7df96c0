# Release 1.1: patched RTL and the metal-only ECO on the release 1.0 layout, included by the top Makefile

ECO_CONFIG := signoff/beas_tg_eco.toml
ECO_BUILD := $(BEAS_ROOT)/build/eco
ECO_SOURCE := $(ECO_BUILD)/src

.PHONY: eco-source eco-synth eco-bench eco-function

# Patched copy of the sources
eco-source:
	eco/source.sh $(ECO_SOURCE)

# Synthesis of the patched RTL, which equiv takes as the reference of the patched layout
eco-synth: eco-source
	$(MAKE) -f flow/flow.mk synth BEAS_BUILD=$(ECO_BUILD)/synth \
	  BEAS_VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/design.json $(BEAS_ROOT))"

# Function checks of the patched RTL
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/eco_bench

eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/eco_function
