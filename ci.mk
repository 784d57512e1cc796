# Blackcap-RMS checks: model, cases, bench, coverage, mutants, own checks, flow to global placement

SIGNOFF_CONFIG := signoff/blackcap_rms.toml
CASES_CHECK := build/cases_check

.PHONY: ci model-test cases cases-check bench bench-full xcheck scan-capture ready-path early signoff-full
.PHONY: signoff signoff-own check-final

# Run the README's test command
ci: model-test cases-check bench-full xcheck scan-capture flow-ci ready-path early
	@echo "ci: 8 passed, 0 failed"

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
signoff: gds
	@status=0; signoff run $(SIGNOFF_CONFIG) --record || status=$$?; \
	  $(MAKE) --no-print-directory signoff-own || exit 1; \
	  echo "signoff: the project's own checks passed; the sign-off command returned $$status"; \
	  exit $$status

# The project's own checks on the final build: chain flush and latency on the
# final netlist, the four-state and scan-capture checks on the RTL, the
# floorplan, utilization and scan check on the final database, and the
# cloned-register list from it. The engine stage report is part of gds.
signoff-own: chain-flush netlist-latency xcheck scan-capture check-final cloned-registers
	@echo "signoff-own: 6 passed, 0 failed"

# Floorplan, utilization and scan check on the final database
check-final:
	CHECK_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl
