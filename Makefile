# beas-tg build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

CONFIG := signoff/beas_tg.toml
SIGNOFF_THREADS ?= 8
SIGNOFF_NAME ?= beas_tg
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)
FLOORPLAN_DB ?= $(BEAS_BUILD)/5_2_scan.odb
SCAN_DB ?= $(BEAS_BUILD)/5_2_scan.odb
SCAN_CHAINS ?= $(BEAS_BUILD)/5_2_scan.chains
XSIM_RTL ?= rtl
SPARES_IN_USE ?=
RING_WORK = build/checks/ring_drc
RING_GDS ?= $(RING_WORK)/placed/5_place.gds
WIDE_GDS ?= $(RING_WORK)/placed/5_place.gds

include flow/flow.mk

.PHONY: ci bench function early check-floorplan check-floorplan-faults xsim check-bad-inputs \
        check-bad-models scan-shift scan-shift-faults check-spares spare-map port-slack half-clock-paths check-decap check-bclk-insertion check-current-density \
        check-ring-drc check-wide-spacing signoff clean

# Function checks on the RTL: lock, design, testbench and mutants
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function

# Constraints and taps of every mode on the placed database
early: $(BEAS_BUILD)/5_2_scan.odb
	signoff run $(CONFIG) --early $(BEAS_BUILD)/5_2_scan.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# Floorplan and scan targets of the placed database and the flow settings
check-floorplan: $(FLOORPLAN_DB)
	BEAS_CHECK_DB=$(FLOORPLAN_DB) openroad -no_init -exit flow/check_floorplan.tcl

check-floorplan-faults: $(BEAS_BUILD)/5_2_scan.odb
	tests/check_floorplan_faults.sh $(BEAS_BUILD)/5_place.odb build/check_floorplan_faults $(BEAS_BUILD)/5_2_scan.odb

# Scan shift simulation through all four chains
scan-shift: $(SCAN_DB)
	tests/scan_shift/run.sh $(SCAN_DB) $(SCAN_CHAINS) build/scan_shift/$(SIGNOFF_NAME)

scan-shift-faults: $(BEAS_BUILD)/5_2_scan.odb
	tests/scan_shift/faults.sh $(BEAS_BUILD)/5_2_scan.odb $(BEAS_BUILD)/5_2_scan.chains build/scan_shift_faults

# Four-state reset simulation of the RTL
xsim:
	scripts/xsim/run.sh $(XSIM_RTL) build/checks/xsim/$(SIGNOFF_NAME)

# The project's own checks on damaged inputs
check-bad-inputs: $(BEAS_BUILD)/5_place.odb $(RING_WORK)/placed/5_place.gds
	tests/checks/bad_inputs.sh $(BEAS_BUILD)/5_place.odb build/checks/bad_inputs \
	  $(RING_WORK)/placed/5_place.gds

# The views' model read-back on damaged early models, after make views
check-bad-models:
	tests/checks/bad_models.sh $(BEAS_BUILD) $(SIGNOFF_DIR) build/checks/bad_models

# Pad ring DRC with the kit's decks, on the final GDS or on a GDS streamed from the placed database
# Sign-off reads no cut layer inside a pad, so a pad's contacts and vias are judged here.
$(RING_WORK)/placed/5_place.gds: $(BEAS_BUILD)/5_place.odb
	mkdir -p $(RING_WORK)/placed
	BEAS_CHECK_DB=$< BEAS_DEF_OUT=$(RING_WORK)/placed/5_place.def openroad -no_init -exit scripts/write_def.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BEAS_PLATFORM)/sg13g2.lyt \
	  --output $(RING_WORK)/placed/5_place.lyt --lef-files $(BEAS_LEF_VIEWS) --reference-dir $(RING_WORK)/placed \
	  --map-files $(BEAS_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(BEAS_EMPTY_SRAM_CELLS)' klayout -zz -rd design_name=beas_tg -rd in_def=$(RING_WORK)/placed/5_place.def \
	  -rd in_files="$(BEAS_GDS_VIEWS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(RING_WORK)/placed/5_place.lyt -rd layer_map=$(BEAS_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RING_WORK)/placed/stream.log 2>&1 || (tail -n 5 $(RING_WORK)/placed/stream.log; exit 1)

check-ring-drc: $(RING_GDS)
	scripts/check_ring_drc.sh $(RING_GDS) $(RING_WORK)/$(basename $(notdir $(RING_GDS)))

# Wide-line spacing (M1.e/f, Mn.e/f, TM2.bR) over the whole layout, measured without the deck's shielding
check-wide-spacing: $(WIDE_GDS)
	$(PYTHON_EXE) scripts/check_wide_spacing.py $(WIDE_GDS)

# Targets that sign-off does not measure, on the final database
check-spares: $(BEAS_BUILD)/6_final.odb
	BEAS_SPARES_IN_USE="$(SPARES_IN_USE)" BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb openroad -no_init -exit scripts/check_spares.tcl

# Spare cell map of the final database, as it stands
spare-map:
	BEAS_SPARE_DB=$(BEAS_BUILD)/6_final.odb BEAS_SPARE_MAP=doc/spares.rst openroad -no_init -exit scripts/spare_map.tcl

check-decap: $(BEAS_BUILD)/6_final.odb
	BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb openroad -no_init -exit scripts/check_decap.tcl

# The board-clock tree is judged on sign-off's extracted slow parasitics, which its full run writes.
check-bclk-insertion: $(BEAS_BUILD)/6_final.odb
	BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb BEAS_CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit scripts/check_bclk_insertion.tcl

check-current-density: $(BEAS_BUILD)/6_final.odb
	test -d $(SIGNOFF_OUT)/ir || signoff run $(CONFIG) --only power,ir -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)
	python3 scripts/check_current_density.py --current-dir $(SIGNOFF_OUT)/ir --odb $(BEAS_BUILD)/6_final.odb

# Worst slack of each port group, from a sign-off run's timing tables (doc/integration.rst, Measured figures)
port-slack:
	python3 scripts/port_slack.py $(SIGNOFF_OUT) func

# Survey of the half-clock paths on sign-off's slow parasitics, in func and mbist
half-clock-paths: $(BEAS_BUILD)/6_final.odb
	for mode in func mbist; do \
	  BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb BEAS_CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    BEAS_CHECK_MODE=$$mode BEAS_CHECK_SDC=constraints/beas_tg_$$mode.sdc \
	    openroad -no_init -exit scripts/half_clock_paths.tcl > build/half_clock_$$mode.txt || exit 1; \
	  grep -c half-clock build/half_clock_$$mode.txt; \
	done

# Sign-off: every stage rebuilt to the GDS, the sign-off command, then the project's own checks
# Each own check runs even when an earlier one fails, and the target fails if any of them did.
OWN_CHECKS = check-floorplan scan-shift xsim check-spares check-decap check-bclk-insertion check-current-density check-ring-drc check-wide-spacing
FINAL_SETTINGS = FLOORPLAN_DB=$(BEAS_BUILD)/6_final.odb SCAN_DB=$(BEAS_BUILD)/6_final.odb RING_GDS=$(BEAS_BUILD)/6_final.gds WIDE_GDS=$(BEAS_BUILD)/6_final.gds

signoff: $(BEAS_BUILD)/6_final.gds
	failed=""; \
	  signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/beas_tg $(SIGNOFF_FLAGS) || failed=" signoff"; \
	  for check in $(OWN_CHECKS); do $(MAKE) $(FINAL_SETTINGS) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# Continuous integration
ci: function place early check-floorplan check-floorplan-faults scan-shift xsim check-bad-inputs check-ring-drc check-wide-spacing

clean:
	rm -rf build/beas_tg build/signoff build/check_floorplan_faults
