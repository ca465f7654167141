# Hammerhead-IFR: checks, flow and sign-off from the repository root.
include flow/flow.mk

SIGNOFF_CONFIG = signoff/hammerhead.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= 8

.PHONY: ci model-test cases cases-check bench mutants early check-floorplan check-floorplan-bad signoff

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

# PLACED DESIGN
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early

check-floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	openroad -exit -no_splash -threads 1 -python scripts/check_floorplan.py $^ flow/config.mk

check-floorplan-bad: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	tests/check_floorplan_bad.sh $^ flow/config.mk

# CI
ci: model-test cases-check bench place early check-floorplan check-floorplan-bad

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
