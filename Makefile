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

include flow/flow.mk
include eco/eco.mk

.PHONY: ci bench function early check-floorplan check-floorplan-faults xsim check-bad-inputs \
        check-bad-models scan-shift scan-shift-faults check-spares spare-map port-slack half-clock-paths check-decap check-bclk-insertion check-current-density \
        check-base-xor check-base-xor-faults signoff signoff-base clean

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
check-bad-inputs: $(BEAS_BUILD)/5_place.odb
	tests/checks/bad_inputs.sh $(BEAS_BUILD)/5_place.odb build/checks/bad_inputs

# The views' model read-back on damaged early models, after make views
check-bad-models:
	tests/checks/bad_models.sh $(BEAS_BUILD) $(SIGNOFF_DIR) build/checks/bad_models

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

# Layers below Metal1 of a metal-only ECO's layout against the layout it started from
check-base-xor:
	@test -n "$(BASE_GDS)" -a -n "$(ECO_GDS)" || { echo "check-base-xor: FAIL set BASE_GDS and ECO_GDS"; exit 1; }
	$(PYTHON_EXE) scripts/check_base_xor.py $(BASE_GDS) $(ECO_GDS)

check-base-xor-faults:
	@test -n "$(BASE_GDS)" || { echo "check-base-xor-faults: FAIL set BASE_GDS"; exit 1; }
	tests/checks/base_xor.sh $(BASE_GDS) build/checks/base_xor

# Survey of the half-clock paths on sign-off's slow parasitics, in func and mbist
half-clock-paths: $(BEAS_BUILD)/6_final.odb
	for mode in func mbist; do \
	  BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb BEAS_CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    BEAS_CHECK_MODE=$$mode BEAS_CHECK_SDC=constraints/beas_tg_$$mode.sdc \
	    openroad -no_init -exit scripts/half_clock_paths.tcl > build/half_clock_$$mode.txt || exit 1; \
	  grep -c half-clock build/half_clock_$$mode.txt; \
	done

# Release 1.1 sign-off: the metal-only ECO on the archived 1.0 layout, the sign-off command, then the
# project's own checks on the ECO's layout
# Each own check runs even when an earlier one fails, and the target fails if any of them did. The
# own checks read the ECO's database, which -o keeps make from rebuilding through the 1.0 stages.
OWN_CHECKS = check-floorplan scan-shift xsim check-spares check-decap check-bclk-insertion check-current-density
ECO_CHECKS = eco-report check-base-xor
ECO_SETTINGS = -o $(ECO_LAYOUT)/6_final.odb BEAS_BUILD=$(ECO_LAYOUT) CONFIG=$(ECO_CONFIG) SIGNOFF_NAME=beas_tg_eco \
  FLOORPLAN_DB=$(ECO_LAYOUT)/6_final.odb SCAN_DB=$(ECO_LAYOUT)/6_final.odb SCAN_CHAINS=$(ECO_BASE)/5_2_scan.chains \
  XSIM_RTL=$(ECO_SOURCE)/rtl BASE_GDS=$(ECO_BASE)/6_final.gds ECO_GDS=$(ECO_LAYOUT)/6_final.gds \
  SPARES_IN_USE="$(ECO_SPARES_IN_USE)"

signoff: eco-synth $(ECO_LAYOUT)/6_final.gds $(ECO_BASE)/6_final.gds $(ECO_BASE)/5_2_scan.chains
	failed=""; \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/beas_tg_eco $(SIGNOFF_FLAGS) || failed=" signoff"; \
	  for check in $(ECO_CHECKS) $(OWN_CHECKS); do $(MAKE) $(ECO_SETTINGS) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# Release 1.0 sign-off: every stage rebuilt to the GDS from the frozen sources, the sign-off
# command, then the project's own checks
signoff-base: $(BEAS_BUILD)/6_final.gds
	failed=""; \
	  signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/beas_tg $(SIGNOFF_FLAGS) || failed=" signoff"; \
	  for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# Continuous integration
ci: function eco-function eco-escape eco-xsim place early check-floorplan check-floorplan-faults scan-shift xsim check-bad-inputs

clean:
	rm -rf build/beas_tg build/signoff build/check_floorplan_faults
