CTS_INPUTS = $(FLOW_DIR)/config_route.mk $(addprefix constraints/,func.sdc capture.sdc shift.sdc core_limits.sdc) \
  $(addprefix $(FLOW_DIR)/scripts/,pre_cts.tcl clock_balance.tcl post_cts.tcl mode_repair.tcl)
GRT_INPUTS = $(addprefix $(FLOW_DIR)/scripts/,fastroute.tcl global_route.tcl route_layers.tcl post_global_route.tcl)
KLAYOUT_PDK = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING = $(BUILD_PATH)/objects/sealring.gds

.PHONY: cts grt route eco final gds

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

eco: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

# Timing is repaired again in capture and in shift, each in a session of its
# own that writes 4_cts.odb again.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_INPUTS)
	$(ORFS) do-cts
	for mode in capture shift; do \
	  MODE_SDC=$(abspath constraints)/$$mode.sdc $(ORFS) run \
	    RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/mode_repair.tcl) RUN_LOG_NAME_STEM=4_2_repair_$$mode || exit 1; \
	done

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_INPUTS)
	$(ORFS) do-5_1_grt

# The first detailed route only gives the repair stage its extracted wires,
# and the repair stage destroys them and routes every net again. It therefore
# ends with iteration 2 (the third) and leaves the antennas to the repair
# stage. On route-3 that iteration left 7,067 violations, and the later
# iterations and antenna rounds took another 40 minutes.
EXTRACTION_ROUTE_LAST_ITERATION = 2

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route DETAILED_ROUTE_END_ITERATION=$(EXTRACTION_ROUTE_LAST_ITERATION) SKIP_ANTENNA_REPAIR_POST_DRT=1

# On route-4's database with kept guides, antenna repair after the reroute
# took three rounds (356, 11 and 3 nets), so nets within 20% of the antenna
# ratio are repaired too.
ECO_ANTENNA_MARGIN = 20

# Timing is repaired on the routed database, which route_eco.tcl then routes
# again and fills as 5_3_fillcell.odb. route_touchup.tcl repairs in rounds on
# the extraction of those wires, up to TOUCHUP_ROUNDS, routes only the nets
# that it changes and writes 5_4_touchup.odb. On route-7's database two rounds
# took func setup from -0.174 to -0.018 ns in the flow's own timing, cleared
# the slew pins and the SPI register's port skew (runs/route_7.rst).
TOUCHUP_SETUP_MARGIN = 0.1
TOUCHUP_ROUNDS = 4
TOUCHUP_LONG_NET_BUFFER = sg13g2_buf_4

$(RESULTS)/5_4_touchup.odb: $(RESULTS)/5_2_route.odb $(FLOW_DIR)/config_route.mk $(FLOW_DIR)/route.mk \
  $(addprefix $(FLOW_DIR)/scripts/,route_eco.tcl route_touchup.tcl eco_common.tcl scan_hold_list.tcl \
    reserved_pads.tcl fastroute.tcl route_layers.tcl)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/route_eco.tcl) RUN_LOG_NAME_STEM=5_3_route_eco \
	  ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) ECO_COMMON_TCL=$(abspath $(FLOW_DIR)/scripts/eco_common.tcl)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/route_touchup.tcl) RUN_LOG_NAME_STEM=5_4_route_touchup \
	  ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) TOUCHUP_SETUP_MARGIN=$(TOUCHUP_SETUP_MARGIN) TOUCHUP_ROUNDS=$(TOUCHUP_ROUNDS) \
	  TOUCHUP_LONG_NET_BUFFER=$(TOUCHUP_LONG_NET_BUFFER) \
	  ECO_COMMON_TCL=$(abspath $(FLOW_DIR)/scripts/eco_common.tcl)

# SRAM input pins still over their slew limit get a buffer beside them, which
# macro_pins.tcl places and routes as 5_5_macro_pins.odb, the routed database.
MACRO_PIN_BUFFER = sg13g2_buf_4
MACRO_PIN_BUFFER_OFFSET = 5

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_touchup.odb $(FLOW_DIR)/scripts/macro_pins.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/macro_pins.tcl) RUN_LOG_NAME_STEM=5_5_macro_pins \
	  MACRO_PINS_INPUT=5_4_touchup.odb MACRO_PIN_BUFFER=$(MACRO_PIN_BUFFER) \
	  MACRO_PIN_BUFFER_OFFSET=$(MACRO_PIN_BUFFER_OFFSET) \
	  ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) ECO_COMMON_TCL=$(abspath $(FLOW_DIR)/scripts/eco_common.tcl)
	cp $(RESULTS)/5_5_macro_pins.odb $@
	$(ORFS) do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# SEAL RING AND FILL
# The kit's seal ring spans the die area of the final DEF.
$(SEAL_RING): $(RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	$(KLAYOUT_PDK) klayout -n sg13g2 -zz \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  $$(awk '/^UNITS/ { units = $$4 } /^DIEAREA/ { print "-rd width=" $$7 / units, "-rd height=" $$8 / units; exit }' \
	    $(RESULTS)/6_final.def) -rd output=$@

# The stream of the database goes to 6_1_merged.gds. Seal ring and fill are
# added to its top cell as shapes, so the layout keeps exactly the database's
# cells.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(SEAL_RING) $(FLOW_DIR)/scripts/fill.py
	$(ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(KLAYOUT_PDK) klayout -n sg13g2 -zz -r $(FLOW_DIR)/scripts/fill.py \
	  -rd input=$(RESULTS)/6_1_merged.gds -rd def_file=$(RESULTS)/6_final.def \
	  -rd seal_ring=$(SEAL_RING) -rd output=$@ 2>&1 | tee $(BUILD_PATH)/logs/6_2_fill.log
