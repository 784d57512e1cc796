# Blackcap-RMS checks: model, cases, bench, coverage, mutants, own checks, flow to global placement

SIGNOFF_CONFIG := signoff/blackcap_rms.toml
CASES_CHECK := build/cases_check

.PHONY: ci model-test cases cases-check bench bench-full xcheck scan-capture ready-path early signoff-full
.PHONY: signoff signoff-own check-final

# Run the README's test command
ci: model-test cases-check bench-full lost-latency lost-stress xcheck scan-capture unit-equiv flow-ci ready-path early
	@echo "ci: 11 passed, 0 failed"

# Test the reference model
model-test:
	python3 -m pytest -q model

# Write the bench cases from the model
cases:
	python3 model/make_cases.py

# Hold the committed cases to their generator
cases-check:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)
	python3 model/make_cases.py --directory $(CASES_CHECK) > $(CASES_CHECK)/summary.txt
	diff -r -x README.rst -x summary.txt tests/cases $(CASES_CHECK)
	@echo "cases-check: committed cases equal the generator's"

# Run the bench through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Run the bench with coverage and mutants
bench-full:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Check that no control output is unknown after reset
xcheck:
	sh tb/run_xcheck.sh

# Check that scan capture keeps the resets under tester control
scan-capture:
	sh tests/run_scan_capture.sh

# Check that no hit port reaches a ready output through logic
ready-path: flow-ci
	READY_DB=$(FLOW_BUILD)/5_1_global_place.odb $(OPENROAD) scripts/check_ready_path.tcl

# Hold the placed design's constraints to the limits
early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_1_global_place.odb

# Run every sign-off check on the final layout and record its figures
signoff-full:
	signoff run $(SIGNOFF_CONFIG) --record

# Rebuild everything to the GDS, the ECO included, run the sign-off command
# on it, then the project's own checks on the same build. The target fails
# when an own check fails, and otherwise returns the sign-off command's status.
# The strict antenna check, the longest own check, runs beside the sign-off
# command.
signoff: gds
	@sh scripts/antenna_strict.sh $(FLOW_BUILD)/final.gds > $(FLOW_BUILD)/antenna_strict.log 2>&1 & strict=$$!; \
	  status=0; signoff run $(SIGNOFF_CONFIG) --record || status=$$?; \
	  strict_status=0; wait $$strict || strict_status=$$?; \
	  cat $(FLOW_BUILD)/antenna_strict.log; \
	  $(MAKE) --no-print-directory $(OWN_CHECKS) || exit 1; \
	  [ $$strict_status -eq 0 ] || { echo "signoff: the strict antenna check failed"; exit 1; }; \
	  echo "signoff: the project's own checks passed (10 of 10); the sign-off command returned $$status"; \
	  exit $$status

# The project's own checks on the final build: chain flush and latency on the
# final netlist, the four-state and scan-capture checks on the RTL, the
# floorplan, utilization and scan check on the final database, the
# cloned-register list from it, the views read with their parasitics, the
# register latency spread at slow and the clock cells before and after the
# routed ECO, and the strict antenna check on the GDS. The engine stage
# report is part of gds.
OWN_CHECKS := chain-flush netlist-latency xcheck scan-capture check-final cloned-registers check-views clock-latency clock-cells
signoff-own: $(OWN_CHECKS) antenna-strict
	@echo "signoff-own: 10 passed, 0 failed"

# Antenna ratios on the GDS with the macros' own metal and gates, each
# diffusion counted from the metal that joins it (scripts/antenna_strict.sh)
.PHONY: antenna-strict
antenna-strict:
	sh scripts/antenna_strict.sh $(FLOW_BUILD)/final.gds

# Floorplan, utilization and scan check on the final database
check-final:
	CHECK_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

# Lost tags ahead of a 128-pair event at saturated pacing (design review,
# row D). The stale heads must retire while the event behind them arrives,
# so that its record still leaves within the decision latency limit.
LOST_LATENCY := build/lost_latency
LOST_LATENCY_CASES := lost_run3 lost_run7
LOST_LATENCY_MODELS = $(foreach m,$(SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist \
                        RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SRAM_DIR)/verilog/$(m).v) \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Build the bench with the kit's models and run the lost-tag cases
.PHONY: lost-latency
lost-latency:
	rm -rf $(LOST_LATENCY)
	mkdir -p $(LOST_LATENCY)
	@echo "lost-latency: building the bench with Verilator in $(LOST_LATENCY)"
	@files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  || { echo "lost-latency: cannot read the file list in design.json"; exit 1; }; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module bc_tb -Mdir $(LOST_LATENCY)/obj -j 2 \
	    $(LOST_LATENCY_MODELS) $$files tb/bc_tb.sv >$(LOST_LATENCY)/build.log 2>&1 \
	  || { echo "lost-latency: the build failed (see $(LOST_LATENCY)/build.log)"; exit 1; }
	@failed=0; \
	for name in $(LOST_LATENCY_CASES); do \
	  log=$(LOST_LATENCY)/$$name.log; \
	  echo "lost-latency: running $$name at saturated pacing"; \
	  status=0; \
	  $(LOST_LATENCY)/obj/Vbc_tb +verilator+seed+1 +test=$$name +pace=saturated +period_ns=8.7 >$$log 2>&1 \
	    || status=$$?; \
	  grep -E "^(BENCH FAIL|FIGURE decision_latency)" $$log | sed "s/^/lost-latency: $$name: /"; \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "lost-latency: $$name passed"; \
	  else \
	    echo "lost-latency: $$name failed (see $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "lost-latency: $$failed of $(words $(LOST_LATENCY_CASES)) cases failed"; \
	[ $$failed -eq 0 ]

# Random lost-tag streams from the model, at saturated and random pacing:
# every record as the model gives it, and no hang
.PHONY: lost-stress
lost-stress:
	sh tests/run_lost_stress.sh

# Compare each unit changed since release 1.0 with its release version at its
# ports, on the bench's runs and on random traffic at saturated pacing
.PHONY: unit-equiv
unit-equiv:
	sh tests/run_unit_equiv.sh

# Measure the load rate of each register bank at the workload and at
# saturated pacing (the reason for each clock gate)
.PHONY: load-rates
load-rates:
	sh tests/run_load_rates.sh

# Power, clock-cell and latency reports of the final build
# They read what 'signoff run' writes under build/signoff/blackcap_rms
# (its copy of the final database, the workload activity, the port loads
# of its power session and the extracted SPEF), so they run after it.
POWER_VCD_DIR := build/power_vcd
POWER_VCD := $(POWER_VCD_DIR)/workload.vcd
POWER_VCD_MODELS = $(LOST_LATENCY_MODELS)
CLOCK_CELLS_ROUTED := $(FLOW_BUILD)/reports/clock_cells_7_2_detail_route.txt
CLOCK_CELLS_FINAL := $(FLOW_BUILD)/reports/clock_cells_final.txt
CLOCK_LATENCY_SPREAD_LIMIT ?= 1.18

.PHONY: workload-vcd power-breakdown clock-latency clock-cells

# Run the workload on the RTL with a waveform of the block
# The dump module is bound into the top level, so the bench stays as it is.
# Verilator leaves out wide vectors unless its trace limits are raised.
workload-vcd:
	rm -rf $(POWER_VCD_DIR)
	mkdir -p $(POWER_VCD_DIR)
	printf 'module workload_dump;\n  initial begin\n    $$dumpfile("%s");\n    $$dumpvars(0, blackcap_rms);\n  end\nendmodule\nbind blackcap_rms workload_dump u_workload_dump();\n' \
	  $(POWER_VCD) > $(POWER_VCD_DIR)/workload_dump.sv
	@echo "workload-vcd: building the bench with Verilator in $(POWER_VCD_DIR)"
	@files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  || { echo "workload-vcd: cannot read the file list in design.json"; exit 1; }; \
	verilator --binary --timing --trace --trace-max-width 8192 --trace-max-array 4096 \
	    --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --top-module bc_tb -Mdir $(POWER_VCD_DIR)/obj -j 4 \
	    $(POWER_VCD_MODELS) $$files tb/bc_tb.sv $(POWER_VCD_DIR)/workload_dump.sv \
	    >$(POWER_VCD_DIR)/build.log 2>&1 \
	  || { echo "workload-vcd: the build failed (see $(POWER_VCD_DIR)/build.log)"; exit 1; }
	@echo "workload-vcd: running the workload at 8.7 ns"
	@$(POWER_VCD_DIR)/obj/Vbc_tb +verilator+seed+1 +test=workload +pace=paced +period_ns=8.7 \
	    >$(POWER_VCD_DIR)/run.log 2>&1 \
	  && [ "$$(grep -v '^- ' $(POWER_VCD_DIR)/run.log | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "workload-vcd: the workload failed (see $(POWER_VCD_DIR)/run.log)"; exit 1; }
	@grep "^FIGURE cycles" $(POWER_VCD_DIR)/run.log | sed "s/^/workload-vcd: /"

# Power by group, unit and register bank at typical, with the gating table
power-breakdown: workload-vcd
	POWER_VCD=$(CURDIR)/$(POWER_VCD) $(OPENROAD) $(CURDIR)/scripts/power_breakdown.tcl

# Register clock latency of trig_clk at slow, held below the spread limit
clock-latency:
	LATENCY_SPREAD_LIMIT_NS=$(CLOCK_LATENCY_SPREAD_LIMIT) $(OPENROAD) $(CURDIR)/scripts/clock_latency_spread.tcl

# Show that the routed ECO adds no clock cell
clock-cells:
	CLOCK_CELLS_DB=$(FLOW_BUILD)/7_2_detail_route.odb CLOCK_CELLS_REPORT=$(CLOCK_CELLS_ROUTED) \
	  $(OPENROAD) $(CURDIR)/scripts/clock_net_cells.tcl
	CLOCK_CELLS_DB=$(FLOW_BUILD)/final.odb CLOCK_CELLS_REPORT=$(CLOCK_CELLS_FINAL) \
	  $(OPENROAD) $(CURDIR)/scripts/clock_net_cells.tcl
	@diff $(CLOCK_CELLS_ROUTED) $(CLOCK_CELLS_FINAL) > $(FLOW_BUILD)/reports/clock_cells.diff \
	  && echo "clock-cells: the detailed-route and final databases have the same clock cells" \
	  || { echo "clock-cells: the clock cells differ ($$(grep -c '^[<>]' $(FLOW_BUILD)/reports/clock_cells.diff) lines, see $(FLOW_BUILD)/reports/clock_cells.diff)"; exit 1; }
