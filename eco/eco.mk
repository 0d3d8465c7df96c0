# Release 1.1: patched RTL and the metal-only ECO on the release 1.0 layout, included by the top Makefile

ECO_CONFIG := signoff/beas_tg_eco.toml
ECO_BUILD := $(BEAS_ROOT)/build/eco
ECO_SOURCE := $(ECO_BUILD)/src

# Spare cells that the ECO connects
# The stage picks the nearest cluster with a free inverter and mux2 by query, which on the archived
# 1.0 database is cluster 8. The spare check fails on any other spare in use, so a connection that
# this list does not plan is caught.
ECO_SPARES_IN_USE := spare_8_inv spare_8_mux2

.PHONY: eco-source eco-synth eco-bench eco-function eco-escape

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

# Release 1.0 layout as handed over, from its archive
ECO_ARCHIVE := eco/base/beas_tg_1.0_final.odb.xz
ECO_BASE := $(ECO_BUILD)/base
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_OPENROAD = cd $(BEAS_ROOT) && BEAS_ROOT=$(BEAS_ROOT) openroad -threads $(BEAS_THREADS) -no_init -exit

.PHONY: eco-base eco-layout eco-gds eco-report eco-signoff

eco-base: $(ECO_BASE)/6_final.gds
eco-layout: $(ECO_LAYOUT)/6_final.odb
eco-gds: $(ECO_LAYOUT)/6_final.gds

$(ECO_BASE)/6_final.odb: $(ECO_ARCHIVE) eco/base/sha256sums
	mkdir -p $(ECO_BASE)/logs
	xz -dc $(ECO_ARCHIVE) > $@.part
	cd $(ECO_BASE) && echo "$$(grep ' 6_final.odb$$' $(BEAS_ROOT)/eco/base/sha256sums | cut -d' ' -f1)  6_final.odb.part" | sha256sum -c -
	mv $@.part $@

# Scan chains of the 1.0 layout, which its scan stitching wrote
$(ECO_BASE)/5_2_scan.chains: eco/base/5_2_scan.chains.xz eco/base/sha256sums
	mkdir -p $(ECO_BASE)
	xz -dc $< > $@.part
	cd $(ECO_BASE) && echo "$$(grep ' 5_2_scan.chains$$' $(BEAS_ROOT)/eco/base/sha256sums | cut -d' ' -f1)  5_2_scan.chains.part" | sha256sum -c -
	mv $@.part $@

$(ECO_BASE)/6_final.def: $(ECO_BASE)/6_final.odb
	export BEAS_ECO_DB=$< BEAS_ECO_DEF=$@; $(ECO_OPENROAD) eco/write_def.tcl

# The GDS steps are the flow's own, run on a database that they must not rebuild
$(ECO_BASE)/6_final.gds: $(ECO_BASE)/6_final.def
	$(MAKE) -f flow/flow.mk -o $(ECO_BASE)/6_final.odb BEAS_BUILD=$(ECO_BASE) $@

# The metal-only ECO on the 1.0 layout
$(ECO_LAYOUT)/6_final.inputs: FORCE
	@$(BEAS_STAMP) $@ eco/metal_eco.tcl flow/corners.tcl flow/parasitics.tcl

$(ECO_LAYOUT)/6_final.odb: $(ECO_BASE)/6_final.odb $(ECO_LAYOUT)/6_final.inputs
	mkdir -p $(ECO_LAYOUT)/logs
	set -o pipefail; export BEAS_BUILD=$(ECO_LAYOUT) BEAS_ECO_BASE=../base/6_final.odb; \
	  $(ECO_OPENROAD) eco/metal_eco.tcl 2>&1 | tee $(ECO_LAYOUT)/logs/6_eco.log
	BEAS_MAP_DB=$@ BEAS_MAP_FILE=$(ECO_LAYOUT)/6_final.map openroad -no_init -exit flow/unit_map.tcl
	klayout -zz -r flow/layout_image.py -rd map_file=$(ECO_LAYOUT)/6_final.map -rd png_file=$(ECO_LAYOUT)/6_final.png

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb
	$(MAKE) -f flow/flow.mk -o $(ECO_LAYOUT)/6_final.odb BEAS_BUILD=$(ECO_LAYOUT) $@

# Changed paths before and after, in mbist at slow for setup and at fast for hold
eco-report: $(ECO_LAYOUT)/6_final.odb $(ECO_BASE)/6_final.odb
	for side in base layout; do \
	  rm -f $(ECO_BUILD)/$$side/6_final_report.spef; \
	  for corner in slow fast; do \
	    BEAS_ECO_DB=$(ECO_BUILD)/$$side/6_final.odb BEAS_ECO_SPEF=$(ECO_BUILD)/$$side/6_final_report.spef \
	    BEAS_CORNER=$$corner BEAS_ECO_MODE=mbist BEAS_ECO_REPORT=$(ECO_BUILD)/$$side/eco_mbist_$$corner.rpt \
	    BEAS_ROOT=$(BEAS_ROOT) openroad -threads $(BEAS_THREADS) -no_init -exit eco/report.tcl \
	      > $(ECO_BUILD)/$$side/logs/eco_report_$$corner.log 2>&1 || exit 1; \
	    cat $(ECO_BUILD)/$$side/eco_mbist_$$corner.rpt; \
	  done; \
	done

# Four-state reset simulation of the patched RTL
.PHONY: eco-xsim
eco-xsim: eco-source
	$(MAKE) xsim XSIM_RTL=$(ECO_SOURCE)/rtl SIGNOFF_NAME=beas_tg_eco

# Memory test escape: release 1.0 with the bench patch alone misses an unfired read that release 1.1 reports
eco-escape:
	eco/escape.sh $(SIGNOFF_THREADS)
