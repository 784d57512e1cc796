# Blackcap-RMS physical flow: synthesis to detailed placement

FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD := $(CURDIR)/build/flow
export NUM_CORES ?= 6
export TMPDIR ?= /tmp
include $(FLOW_DIR)/config.mk

ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export SYNTH_NETLIST := $(FLOW_BUILD)/results/1_synth.v
STAGE := $(FLOW_DIR)/run_stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
SDC_FILES := $(FLOW_DIR)/blackcap_rms_common.sdc $(FLOW_DIR)/blackcap_rms_flow.sdc
COMMON_TCL := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/wire_model.tcl $(FLOW_DIR)/outline.tcl $(SDC_FILES)
settings = $(foreach v,$(1),$(v)=$($(v)))

.PHONY: synth floorplan scan pdn global-place place flow-ci check-floorplan flow-clean

# Synthesize with ORFS
synth:
	@$(STAGE) synth $(SYNTH_NETLIST) "$(VERILOG_FILES) $(FLOW_DIR)/config.mk" \
	  "$(call settings,VERILOG_FILES ABC_AREA SYNTH_HIERARCHICAL ABC_CLOCK_PERIOD_IN_PS)" \
	  bash -c 'make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	    VERILOG_FILES="$(VERILOG_FILES)" clean_synth do-yosys-canonicalize do-yosys \
	    && mkdir -p $(FLOW_BUILD)/results && cp $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST) \
	    && cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt'

# Size the core, place the macros and the pins
floorplan: synth
	@$(STAGE) floorplan $(FLOW_BUILD)/2_1_floorplan.odb \
	  "$(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(COMMON_TCL)" \
	  "$(call settings,CORE_UTILIZATION DIE_WIDTH DIE_HEIGHT CORE_ASPECT CORE_MARGIN MACRO_HALO MACRO_GAP STACK_CHANNEL FALLBACK_CELL_AREA REMOVE_ABC_BUFFERS DONT_USE_CELLS)" \
	  $(OPENROAD) $(FLOW_DIR)/floorplan.tcl
	@$(STAGE) pins $(FLOW_BUILD)/2_2_pins.odb \
	  "$(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_DIR)/pins.tcl $(COMMON_TCL)" \
	  "$(call settings,PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL)" \
	  $(OPENROAD) $(FLOW_DIR)/pins.tcl

# Replace the flip-flops by scan flip-flops
scan: floorplan
	@$(STAGE) scan $(FLOW_BUILD)/3_scan.odb \
	  "$(FLOW_BUILD)/2_2_pins.odb $(FLOW_DIR)/scan.tcl $(COMMON_TCL)" "" \
	  $(OPENROAD) $(FLOW_DIR)/scan.tcl

# Build the power grid
pdn: scan
	@$(STAGE) pdn $(FLOW_BUILD)/4_pdn.odb \
	  "$(FLOW_BUILD)/3_scan.odb $(FLOW_DIR)/pdn.tcl $(COMMON_TCL)" "$(call settings,MACRO_HALO)" \
	  $(OPENROAD) $(FLOW_DIR)/pdn.tcl

# Place globally, stitch the scan chains by location and legalize
global-place: pdn
	@$(STAGE) global_place $(FLOW_BUILD)/5_1_global_place.odb \
	  "$(FLOW_BUILD)/4_pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/stitch.tcl $(COMMON_TCL)" \
	  "$(call settings,PLACE_DENSITY STACK_FIRST_STAGES SCAN_CHAINS_TRIG SCAN_CHAINS_RING MIN_ROUTING_LAYER MAX_ROUTING_LAYER)" \
	  $(OPENROAD) $(FLOW_DIR)/global_place.tcl

# Repair, legalize and report placed timing in the flow, func and shift modes
place: global-place
	@$(STAGE) detail_place $(FLOW_BUILD)/5_2_detail_place.odb \
	  "$(FLOW_BUILD)/5_1_global_place.odb $(FLOW_DIR)/detail_place.tcl $(COMMON_TCL)" \
	  "$(call settings,SETUP_SLACK_MARGIN PLACED_SLACK_LIMIT REPAIR_TIMING_MAX_MISS REPAIR_BUFFER_GAIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER)" \
	  $(OPENROAD) $(FLOW_DIR)/detail_place.tcl
	@$(STAGE) placed_image $(FLOW_BUILD)/placed.png \
	  "$(FLOW_BUILD)/5_2_detail_place.odb $(FLOW_DIR)/image.tcl $(FLOW_DIR)/image.py" "" \
	  bash -c '$(OPENROAD) $(FLOW_DIR)/image.tcl && klayout -zz -r $(FLOW_DIR)/image.py \
	    -rd boxes=$(FLOW_BUILD)/placed_boxes.tsv -rd out=$(FLOW_BUILD)/placed.png'
	@$(STAGE) placed_timing $(FLOW_BUILD)/reports/placed_shift_summary.txt \
	  "$(FLOW_BUILD)/5_2_detail_place.odb $(FLOW_DIR)/placed_timing.tcl $(COMMON_TCL) $(FLOW_DIR)/blackcap_rms_func.sdc $(FLOW_DIR)/blackcap_rms_shift.sdc" "" \
	  bash -c 'TIMING_MODE=func $(OPENROAD) $(FLOW_DIR)/placed_timing.tcl && TIMING_MODE=shift $(OPENROAD) $(FLOW_DIR)/placed_timing.tcl'
	@cat $(FLOW_BUILD)/reports/placed_summary.txt $(FLOW_BUILD)/reports/placed_func_summary.txt $(FLOW_BUILD)/reports/placed_shift_summary.txt

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	$(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

# CI: synthesis through global placement with the checks of each stage, then the floorplan check
flow-ci: global-place
	CHECK_DB=$(FLOW_BUILD)/5_1_global_place.odb $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

# Remove the flow's outputs
flow-clean:
	rm -rf $(FLOW_BUILD)
