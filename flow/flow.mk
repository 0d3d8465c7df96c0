# Physical flow for beas_tg, included by the top Makefile

SHELL := /bin/bash

BEAS_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BEAS_ROOT := $(abspath $(BEAS_FLOW_DIR)/..)
BEAS_BUILD ?= $(BEAS_ROOT)/build/beas_tg
BEAS_THREADS ?= 12

# Design sources and constraints
BEAS_VERILOG_FILES ?= $(addprefix $(BEAS_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BEAS_ROOT)/design.json))
BEAS_SDC ?= $(BEAS_ROOT)/constraints/beas_tg_func.sdc
export BEAS_VERILOG_FILES BEAS_SDC BEAS_BUILD BEAS_THREADS

BEAS_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(BEAS_ROOT)/flow/config.mk \
            WORK_HOME=$(BEAS_BUILD)/orfs NUM_CORES=$(BEAS_THREADS)
BEAS_ORFS_RESULTS = $(BEAS_BUILD)/orfs/results/ihp-sg13g2/beas_tg/base
BEAS_OPENROAD = cd $(BEAS_ROOT) && openroad -threads $(BEAS_THREADS) -no_init -exit

.PHONY: synth floorplan scan pdn place FORCE

synth: $(BEAS_BUILD)/1_synth.odb
floorplan: $(BEAS_BUILD)/2_floorplan.odb
scan: $(BEAS_BUILD)/3_scan.odb
pdn: $(BEAS_BUILD)/4_pdn.odb
place: $(BEAS_BUILD)/5_place.odb

# Stamp each stage's own inputs by content
BEAS_STAMP = $(BEAS_FLOW_DIR)/stamp.sh
$(BEAS_BUILD)/1_synth.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_VERILOG_FILES) $(BEAS_SDC) $(BEAS_ROOT)/constraints/beas_tg.sdc $(BEAS_FLOW_DIR)/config.mk
$(BEAS_BUILD)/2_floorplan.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/floorplan.tcl $(BEAS_FLOW_DIR)/open.tcl $(BEAS_FLOW_DIR)/parasitics.tcl
$(BEAS_BUILD)/3_scan.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/scan.tcl $(BEAS_FLOW_DIR)/open.tcl $(BEAS_FLOW_DIR)/parasitics.tcl
$(BEAS_BUILD)/4_pdn.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/pdn.tcl $(BEAS_FLOW_DIR)/open.tcl $(BEAS_FLOW_DIR)/parasitics.tcl
$(BEAS_BUILD)/5_1_global.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/place_global.tcl $(BEAS_FLOW_DIR)/open.tcl $(BEAS_FLOW_DIR)/parasitics.tcl
$(BEAS_BUILD)/5_place.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/place.tcl $(BEAS_FLOW_DIR)/open.tcl $(BEAS_FLOW_DIR)/parasitics.tcl $(BEAS_FLOW_DIR)/layout_image.py $(BEAS_FLOW_DIR)/unit_map.tcl

$(BEAS_BUILD)/1_synth.odb: $(BEAS_BUILD)/1_synth.inputs
	mkdir -p $(BEAS_BUILD)/logs
	set -o pipefail; $(BEAS_ORFS) synth 2>&1 | tee $(BEAS_BUILD)/logs/1_synth.log
	cp $(BEAS_ORFS_RESULTS)/1_synth.odb $(BEAS_ORFS_RESULTS)/1_2_yosys.v $(BEAS_BUILD)/
	cp $(BEAS_ORFS_RESULTS)/1_2_yosys.v $(BEAS_BUILD)/1_synth.v
	cp $(BEAS_BUILD)/orfs/reports/ihp-sg13g2/beas_tg/base/synth_stat.txt $(BEAS_BUILD)/1_synth_stat.txt

$(BEAS_BUILD)/2_floorplan.odb: $(BEAS_BUILD)/1_synth.odb $(BEAS_BUILD)/2_floorplan.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/floorplan.tcl 2>&1 | tee $(BEAS_BUILD)/logs/2_floorplan.log

$(BEAS_BUILD)/3_scan.odb: $(BEAS_BUILD)/2_floorplan.odb $(BEAS_BUILD)/3_scan.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/scan.tcl 2>&1 | tee $(BEAS_BUILD)/logs/3_scan.log

$(BEAS_BUILD)/4_pdn.odb: $(BEAS_BUILD)/3_scan.odb $(BEAS_BUILD)/4_pdn.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/pdn.tcl 2>&1 | tee $(BEAS_BUILD)/logs/4_pdn.log

$(BEAS_BUILD)/5_1_global.odb: $(BEAS_BUILD)/4_pdn.odb $(BEAS_BUILD)/5_1_global.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/place_global.tcl 2>&1 | tee $(BEAS_BUILD)/logs/5_1_global.log

$(BEAS_BUILD)/5_place.odb: $(BEAS_BUILD)/5_1_global.odb $(BEAS_BUILD)/5_place.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/place.tcl 2>&1 | tee $(BEAS_BUILD)/logs/5_place.log
	BEAS_MAP_DB=$(BEAS_BUILD)/5_place.odb BEAS_MAP_FILE=$(BEAS_BUILD)/5_place.map openroad -no_init -exit $(BEAS_FLOW_DIR)/unit_map.tcl
	klayout -zz -r $(BEAS_FLOW_DIR)/layout_image.py -rd map_file=$(BEAS_BUILD)/5_place.map \
	  -rd png_file=$(BEAS_BUILD)/5_place.png

# Scan stitching, clock trees and routing
.PHONY: scan_stitch cts global_route route eco trim final gds views
scan_stitch: $(BEAS_BUILD)/5_2_scan.odb
cts: $(BEAS_BUILD)/6_1_cts.odb
global_route: $(BEAS_BUILD)/6_2_global_route.odb
route: $(BEAS_BUILD)/6_3_route.odb
eco: $(BEAS_BUILD)/6_4_eco.odb
trim: $(BEAS_BUILD)/6_5_trim.odb
final: $(BEAS_BUILD)/6_final.odb
gds: $(BEAS_BUILD)/6_final.gds

$(BEAS_BUILD)/5_2_scan.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/scan_stitch.tcl $(BEAS_FLOW_DIR)/open.tcl $(BEAS_FLOW_DIR)/parasitics.tcl
$(BEAS_BUILD)/6_1_cts.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/cts.tcl $(BEAS_FLOW_DIR)/corners.tcl $(BEAS_FLOW_DIR)/parasitics.tcl $(BEAS_FLOW_DIR)/report_corner.tcl
$(BEAS_BUILD)/6_2_global_route.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/global_route.tcl $(BEAS_FLOW_DIR)/corners.tcl $(BEAS_FLOW_DIR)/parasitics.tcl $(BEAS_FLOW_DIR)/report_corner.tcl
$(BEAS_BUILD)/6_3_route.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/detail_route.tcl $(BEAS_FLOW_DIR)/corners.tcl $(BEAS_FLOW_DIR)/parasitics.tcl
$(BEAS_BUILD)/6_4_eco.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/eco.tcl $(BEAS_FLOW_DIR)/corners.tcl $(BEAS_FLOW_DIR)/parasitics.tcl
$(BEAS_BUILD)/6_5_trim.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/trim.tcl $(BEAS_FLOW_DIR)/corners.tcl $(BEAS_FLOW_DIR)/parasitics.tcl
$(BEAS_BUILD)/6_final.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/final.tcl $(BEAS_FLOW_DIR)/corners.tcl $(BEAS_FLOW_DIR)/parasitics.tcl $(BEAS_FLOW_DIR)/report_corner.tcl \
	  $(BEAS_FLOW_DIR)/layout_image.py $(BEAS_FLOW_DIR)/unit_map.tcl
$(BEAS_BUILD)/6_final_gds.inputs: FORCE
	@$(BEAS_STAMP) $@ $(BEAS_FLOW_DIR)/gds_finish.py

# Report a stage one corner at a time
# $(1) is the stage's database without its extension.
define BEAS_CORNER_REPORTS
	for corner in slow fast; do \
	  BEAS_CORNER=$$corner BEAS_REPORT_DB=$(1).odb BEAS_REPORT_NAME=$(1)_$$corner.rpt \
	  openroad -threads $(BEAS_THREADS) -no_init -exit $(BEAS_FLOW_DIR)/report_corner.tcl \
	  > $(BEAS_BUILD)/logs/$(1)_$$corner.log 2>&1 || exit 1; \
	done
endef

$(BEAS_BUILD)/5_2_scan.odb: $(BEAS_BUILD)/5_place.odb $(BEAS_BUILD)/5_2_scan.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/scan_stitch.tcl 2>&1 | tee $(BEAS_BUILD)/logs/5_2_scan.log

$(BEAS_BUILD)/6_1_cts.odb: $(BEAS_BUILD)/5_2_scan.odb $(BEAS_BUILD)/6_1_cts.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/cts.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_1_cts.log
	$(call BEAS_CORNER_REPORTS,6_1_cts)

$(BEAS_BUILD)/6_2_global_route.odb: $(BEAS_BUILD)/6_1_cts.odb $(BEAS_BUILD)/6_2_global_route.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/global_route.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_2_global_route.log
	$(call BEAS_CORNER_REPORTS,6_2_global_route)

$(BEAS_BUILD)/6_3_route.odb: $(BEAS_BUILD)/6_2_global_route.odb $(BEAS_BUILD)/6_3_route.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/detail_route.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_3_route.log

# Extract the routed layout and list the shift-mode hold misses in sessions of their own, because
# extraction reorders the wires that the ECO's detailed route reads and read_sdc adds to the
# constraints already read.
$(BEAS_BUILD)/6_4_eco.odb: $(BEAS_BUILD)/6_3_route.odb $(BEAS_BUILD)/6_4_eco.inputs
	set -o pipefail; export BEAS_ECO_STEP=extract; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/eco.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_4_eco_extract.log
	set -o pipefail; export BEAS_ECO_STEP=shift BEAS_SDC=$(BEAS_ROOT)/constraints/beas_tg_shift.sdc; \
	  $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/eco.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_4_eco_shift.log
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/eco.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_4_eco.log

# Extract the ECO's result in a session of its own, then mend what is left on sign-off's basis
$(BEAS_BUILD)/6_5_trim.odb: $(BEAS_BUILD)/6_4_eco.odb $(BEAS_BUILD)/6_5_trim.inputs
	set -o pipefail; export BEAS_TRIM_STEP=extract; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/trim.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_5_trim_extract.log
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/trim.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_5_trim.log

$(BEAS_BUILD)/6_final.odb: $(BEAS_BUILD)/6_5_trim.odb $(BEAS_BUILD)/6_final.inputs
	set -o pipefail; $(BEAS_OPENROAD) $(BEAS_FLOW_DIR)/final.tcl 2>&1 | tee $(BEAS_BUILD)/logs/6_final.log
	$(call BEAS_CORNER_REPORTS,6_final)
	BEAS_MAP_DB=$(BEAS_BUILD)/6_final.odb BEAS_MAP_FILE=$(BEAS_BUILD)/6_final.map openroad -no_init -exit $(BEAS_FLOW_DIR)/unit_map.tcl
	klayout -zz -r $(BEAS_FLOW_DIR)/layout_image.py -rd map_file=$(BEAS_BUILD)/6_final.map \
	  -rd png_file=$(BEAS_BUILD)/6_final.png

# Stream the layout with the kit's views, then add the seal ring and fill
# The technology file is written beside the DEF, because its LEF paths count from the DEF's
# folder and a GDS streamed from elsewhere loses its vias with only a warning.
BEAS_KIT = $(PDK_ROOT)/ihp-sg13g2
BEAS_KLAYOUT_SCRIPTS = $(BEAS_KIT)/libs.tech/klayout/tech/scripts
BEAS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
BEAS_SRAM_VIEWS = $(addprefix $(BEAS_KIT)/libs.ref/sg13g2_sram/,$(foreach size,256x64 256x32 256x16, \
                  gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef))
BEAS_GDS_VIEWS = $(BEAS_PLATFORM)/gds/sg13g2_stdcell.gds $(BEAS_PLATFORM)/gds/sg13g2_io.gds \
                 $(BEAS_PLATFORM)/gds/bondpad_70x70.gds $(filter %.gds,$(BEAS_SRAM_VIEWS))
BEAS_LEF_VIEWS = $(BEAS_PLATFORM)/lef/sg13g2_tech.lef $(BEAS_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(BEAS_PLATFORM)/lef/sg13g2_io.lef $(BEAS_PLATFORM)/lef/bondpad_70x70.lef \
                 $(filter %.lef,$(BEAS_SRAM_VIEWS))

# Four cells of the kit's SRAM layouts are empty in the kit's own GDS.
BEAS_EMPTY_SRAM_CELLS = RM_IHPSG13_1P_BITKIT_16x2_(EDGE_TB|LE_con_edge_lr|LE_con_corner|CORNER)$$

$(BEAS_BUILD)/6_final.gds: $(BEAS_BUILD)/6_final.odb $(BEAS_BUILD)/6_final_gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BEAS_PLATFORM)/sg13g2.lyt \
	  --output $(BEAS_BUILD)/6_final.lyt --lef-files $(BEAS_LEF_VIEWS) --reference-dir $(BEAS_BUILD) \
	  --map-files $(BEAS_PLATFORM)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='$(BEAS_EMPTY_SRAM_CELLS)' klayout -zz -rd design_name=beas_tg -rd in_def=$(BEAS_BUILD)/6_final.def \
	  -rd in_files="$(BEAS_GDS_VIEWS)" -rd seal_file="" -rd out_file=$(BEAS_BUILD)/6_1_merged.gds \
	  -rd tech_file=$(BEAS_BUILD)/6_final.lyt -rd layer_map=$(BEAS_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BEAS_BUILD)/logs/6_gds_merge.log
	set -o pipefail; PDK=ihp-sg13g2 KLAYOUT_PATH=$(BEAS_KIT)/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(BEAS_KLAYOUT_SCRIPTS)/sealring.py -rd width=2400.0 -rd height=2400.0 \
	  -rd output=$(BEAS_BUILD)/6_1_sealring.gds 2>&1 | tee $(BEAS_BUILD)/logs/6_gds_sealring.log
	set -o pipefail; klayout -zz -r $(BEAS_FLOW_DIR)/gds_finish.py -rd input=$(BEAS_BUILD)/6_1_merged.gds \
	  -rd seal_ring=$(BEAS_BUILD)/6_1_sealring.gds -rd output=$(BEAS_BUILD)/6_1_sealed.gds \
	  2>&1 | tee $(BEAS_BUILD)/logs/6_gds_finish.log
	set -o pipefail; PDK=ihp-sg13g2 KLAYOUT_PATH=$(BEAS_KIT)/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(BEAS_KLAYOUT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$@ $(BEAS_BUILD)/6_1_sealed.gds \
	  2>&1 | tee $(BEAS_BUILD)/logs/6_gds_fill.log

# Hand-off views of the closing run and its sign-off
# The views are taken from the run's final database as it stands, because they must match what
# sign-off judged, so this target never rebuilds the layout.
SIGNOFF_DIR ?= $(BEAS_ROOT)/build/signoff/beas_tg

views:
	mkdir -p $(BEAS_BUILD)/logs
	set -o pipefail; $(BEAS_FLOW_DIR)/views.sh $(BEAS_BUILD) $(SIGNOFF_DIR) 2>&1 | tee $(BEAS_BUILD)/logs/views.log
