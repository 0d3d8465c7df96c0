# beas-tg build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

CONFIG := signoff/beas_tg.toml
SIGNOFF_THREADS ?= 8

include flow/flow.mk
include eco/eco.mk

.PHONY: ci bench function early check-floorplan check-floorplan-faults xsim check-bad-inputs \
        scan-shift scan-shift-faults check-spares spare-map half-clock-paths check-decap check-bclk-insertion check-current-density \
        signoff clean

# Function checks on the RTL: lock, design, testbench and mutants
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function

# Constraints and taps of every mode on the placed database
early: $(BEAS_BUILD)/5_2_scan.odb
	signoff run $(CONFIG) --early $(BEAS_BUILD)/5_2_scan.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# Floorplan and scan targets of the placed database and the flow settings
check-floorplan: $(BEAS_BUILD)/5_2_scan.odb
	BEAS_CHECK_DB=$(BEAS_BUILD)/5_2_scan.odb openroad -no_init -exit flow/check_floorplan.tcl

check-floorplan-faults: $(BEAS_BUILD)/5_2_scan.odb
	tests/check_floorplan_faults.sh $(BEAS_BUILD)/5_place.odb build/check_floorplan_faults $(BEAS_BUILD)/5_2_scan.odb

# Scan shift simulation through all four chains
scan-shift: $(BEAS_BUILD)/5_2_scan.odb
	tests/scan_shift/run.sh $(BEAS_BUILD)/5_2_scan.odb $(BEAS_BUILD)/5_2_scan.chains build/scan_shift

scan-shift-faults: $(BEAS_BUILD)/5_2_scan.odb
	tests/scan_shift/faults.sh $(BEAS_BUILD)/5_2_scan.odb $(BEAS_BUILD)/5_2_scan.chains build/scan_shift_faults

# Four-state reset simulation of the RTL
xsim:
	scripts/xsim/run.sh

# The project's own checks on damaged inputs
check-bad-inputs: $(BEAS_BUILD)/5_place.odb
	tests/checks/bad_inputs.sh $(BEAS_BUILD)/5_place.odb build/checks/bad_inputs

# Targets that sign-off does not measure, on the final database
check-spares: $(BEAS_BUILD)/6_final.odb
	BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb openroad -no_init -exit scripts/check_spares.tcl

# Spare cell map of the final database, as it stands
spare-map:
	BEAS_SPARE_DB=$(BEAS_BUILD)/6_final.odb BEAS_SPARE_MAP=doc/spares.rst openroad -no_init -exit scripts/spare_map.tcl

check-decap: $(BEAS_BUILD)/6_final.odb
	BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb openroad -no_init -exit scripts/check_decap.tcl

# The board-clock tree is judged on sign-off's extracted slow parasitics, which its full run writes.
check-bclk-insertion: $(BEAS_BUILD)/6_final.odb
	BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb BEAS_CHECK_SPEF=build/signoff/beas_tg/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit scripts/check_bclk_insertion.tcl

check-current-density: $(BEAS_BUILD)/6_final.odb
	test -d build/signoff/beas_tg/ir || signoff run $(CONFIG) --only power,ir -j $(SIGNOFF_THREADS) --out build/signoff/beas_tg
	python3 scripts/check_current_density.py --current-dir build/signoff/beas_tg/ir --odb $(BEAS_BUILD)/6_final.odb

# Survey of the half-clock paths on sign-off's slow parasitics, in func and mbist
half-clock-paths: $(BEAS_BUILD)/6_final.odb
	for mode in func mbist; do \
	  BEAS_CHECK_DB=$(BEAS_BUILD)/6_final.odb BEAS_CHECK_SPEF=build/signoff/beas_tg/parasitics/slow_1p08V_125C.spef \
	    BEAS_CHECK_MODE=$$mode BEAS_CHECK_SDC=constraints/beas_tg_$$mode.sdc \
	    openroad -no_init -exit scripts/half_clock_paths.tcl > build/half_clock_$$mode.txt || exit 1; \
	  grep -c half-clock build/half_clock_$$mode.txt; \
	done

# The whole sign-off: every level rebuilt to GDS, the sign-off command, then the project's own checks
# Each own check runs even when an earlier one fails, and the target fails if any of them did.
OWN_CHECKS = check-floorplan scan-shift xsim check-spares check-decap check-bclk-insertion check-current-density

signoff: $(BEAS_BUILD)/6_final.gds
	failed=""; \
	  signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/beas_tg $(SIGNOFF_FLAGS) || failed=" signoff"; \
	  for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# Continuous integration
ci: function place early check-floorplan check-floorplan-faults scan-shift xsim check-bad-inputs

clean:
	rm -rf build/beas_tg build/signoff build/check_floorplan_faults
