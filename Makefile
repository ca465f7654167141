# Hammerhead-IFR: checks, flow and sign-off from the repository root.
include flow/flow.mk

SIGNOFF_CONFIG = signoff/hammerhead.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= 8

.PHONY: func-ir func-ir-bad shift-ir shift-ir-bad hold-buffers hold-buffers-bad top-layer top-layer-bad group-offsets group-offsets-bad scan-enable scan-enable-bad
.PHONY: region-density ci model-test cases cases-check bench mutants verify early check-floorplan check-floorplan-bad scan-sim scan-sim-bad four-state four-state-bad signoff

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

# OWN SIGN-OFF CHECKS
# What signoff does not measure: shift IR, hold-buffer area, the shift group
# offsets (R9) and the top layer of signal wires apart from the bond pads.
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef
SHIFT_IR_WORK = $(BUILD_PATH)/shift_ir

shift-ir: $(FINAL_ODB) $(FINAL_SPEF) $(SCAN_NETLIST) $(SCAN_CHAINS)
	scripts/shift_ir.sh $(FINAL_ODB) $(FINAL_SPEF) $(SHIFT_IR_WORK) $(SCAN_NETLIST) $(SCAN_CHAINS)

FINAL_NETLIST ?= $(RESULTS)/6_final.v
FUNC_IR_WORK = $(BUILD_PATH)/func_ir

# Func IR at 1.25 times the peak window of the workload, from a gate-level
# simulation of the final netlist.
func-ir: $(FINAL_ODB) $(FINAL_SPEF) $(FINAL_NETLIST)
	scripts/func_ir.sh $(FINAL_ODB) $(FINAL_SPEF) $(FUNC_IR_WORK) $(FINAL_NETLIST)

# Reuses the activity dump that func-ir leaves in its work folder.
func-ir-bad: $(FINAL_ODB) $(FINAL_SPEF)
	tests/func_ir_bad.sh $(FINAL_ODB) $(FINAL_SPEF) $(FUNC_IR_WORK)/func.vcd

# Reuses the activity dump that shift-ir leaves in its work folder.
shift-ir-bad: $(FINAL_ODB) $(FINAL_SPEF)
	tests/shift_ir_bad.sh $(FINAL_ODB) $(FINAL_SPEF) $(SHIFT_IR_WORK)/shift.vcd

hold-buffers: $(FINAL_ODB)
	openroad -exit -no_splash -threads 1 -python scripts/hold_buffers.py $< \
	  || { status=$$?; [ $$status -eq 1 ] || echo "HOLD BUFFERS FAIL: OpenROAD ended with status $$status"; exit 1; }

hold-buffers-bad: $(FINAL_ODB)
	tests/hold_buffers_bad.sh $<

top-layer: $(FINAL_ODB)
	CHECK_ODB=$< openroad -exit -no_splash -threads 1 scripts/check_top_layer.tcl \
	  || { status=$$?; [ $$status -eq 1 ] || echo "TOP LAYER FAIL: OpenROAD ended with status $$status"; exit 1; }

top-layer-bad: $(FINAL_ODB)
	tests/check_top_layer_bad.sh $<

# Shift group offsets at fast (each step at least 3 ns) and at slow (reported),
# and at slow the group muxes against the 25 ns that clk is held low before
# scan_en changes.
group-offsets: $(FINAL_ODB) $(FINAL_SPEF)
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=constraints/shift.sdc MINIMUM_STEP=3.0 CLOCK_LOW=0 \
	  CORNER_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_$(word 1,$(CORNER_fast)).lib $(call corner_libs,fast)" \
	  openroad -exit -no_splash -threads 1 scripts/group_offsets.tcl
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=constraints/shift.sdc MINIMUM_STEP=0 CLOCK_LOW=25.0 \
	  CORNER_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_$(word 1,$(CORNER_slow)).lib $(call corner_libs,slow)" \
	  openroad -exit -no_splash -threads 1 scripts/group_offsets.tcl

group-offsets-bad: $(FINAL_ODB) $(FINAL_SPEF)
	tests/group_offsets_bad.sh $(FINAL_ODB) $(FINAL_SPEF)

# The scan_en network at slow against the time that the tester holds clk low
# after scan_en changes.
SCAN_ENABLE_WAIT = 10.0

scan-enable: $(FINAL_ODB) $(FINAL_SPEF)
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) SDC=constraints/scan_enable.sdc CLOCK_LOW=$(SCAN_ENABLE_WAIT) \
	  CORNER_LIBS="$(PLATFORM_LIB)/sg13g2_stdcell_$(word 1,$(CORNER_slow)).lib $(call corner_libs,slow)" \
	  openroad -exit -no_splash -threads 1 scripts/scan_enable.tcl

scan-enable-bad: $(FINAL_ODB) $(FINAL_SPEF)
	tests/scan_enable_bad.sh $(FINAL_ODB) $(FINAL_SPEF)

# Placed cell area and density of each floorplan region.
region-density: $(RESULTS)/3_place.odb
	ODB=$< openroad -exit -no_splash -threads 1 scripts/region_density.tcl

# CI
# The bench, coverage and mutant runs go alongside the flow, which takes most
# of the time. Their log is printed once both have ended.
CI_VERIFY_LOG = $(BUILD_PATH)/ci_verify.log

ci:
	$(MAKE) --no-print-directory model-test cases-check four-state
	mkdir -p $(BUILD_PATH)
	$(MAKE) --no-print-directory verify > $(CI_VERIFY_LOG) 2>&1 & verify=$$!; \
	$(MAKE) --no-print-directory place early check-floorplan check-floorplan-bad; flow=$$?; \
	wait $$verify; status=$$?; \
	cat $(CI_VERIFY_LOG); \
	[ $$flow -eq 0 ] && [ $$status -eq 0 ]

# SIGN-OFF
# The whole run on the GDS that make builds, then the project's own checks.
# Every check runs, and the target fails if any of them failed.
OWN_CHECKS = check-floorplan scan-sim four-state func-ir shift-ir hold-buffers top-layer group-offsets scan-enable

signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# HAND-OFF VIEWS
# Every view comes from the final database, is read back once by a tool that
# uses it and is listed with its size and checksum in the manifest.
include flow/handoff.mk
