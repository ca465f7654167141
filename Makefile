# Hammerhead-IFR: checks, flow and sign-off from the repository root.
include flow/flow.mk

SIGNOFF_CONFIG = signoff/hammerhead.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= 8

.PHONY: ci model-test cases cases-check bench mutants verify early check-floorplan check-floorplan-bad scan-sim scan-sim-bad four-state four-state-bad signoff

# MODEL
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

verify:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/verify

# PLACED DESIGN
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early

check-floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	openroad -exit -no_splash -threads 1 -python scripts/check_floorplan.py $^ flow/config.mk --chains $(RESULTS)/scan_chains.txt

check-floorplan-bad: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	tests/check_floorplan_bad.sh $^ flow/config.mk

# SCAN AND RESET CHECKS
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	tests/scan/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD_PATH)/scan_shift

scan-sim-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	tests/scan/scan_shift_bad.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

four-state:
	tests/four_state/four_state.sh . $(BUILD_PATH)/four_state

four-state-bad:
	tests/four_state/four_state_bad.sh

# CI
ci: model-test cases-check verify four-state place early check-floorplan check-floorplan-bad

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
