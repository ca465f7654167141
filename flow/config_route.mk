# CLOCK TREE
# The kit's Liberty allows a fanout of 8, on clock nets too, so no leaf buffer
# drives more than 8 sinks. Branches that the builder routes around the SRAM
# rows came out later than buffers that legalization moves off a macro, so the
# tree is built without obstruction avoidance. clock_balance.tcl pads the
# branches afterwards, in place of the builder's dummy loads.
# The builder's own choice was sg13g2_buf_16 everywhere, 1,759 of them on
# route-8. A leaf drives 8 flops and about 40 um of wire, which buf_8 does at
# half of buf_16's internal energy. With buf_4 leaves, trial power-1 read
# 246 ps of clock slew at typ on two routed leaves (limit 150). The branches
# keep buf_16, 400 um apart, which gave the shortest tree on the tree trials
# (runs/tree_trials.rst).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE ?= 400
CTS_ROOT_BUF ?= sg13g2_buf_16
CTS_TREE_BUF ?= sg13g2_buf_16
CTS_SINK_BUF ?= sg13g2_buf_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -root_buf $(CTS_ROOT_BUF) -buf_list $(CTS_TREE_BUF) -sink_clustering_buffer $(CTS_SINK_BUF) \
  -no_obstruction_aware -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl

# The tree step repairs nothing itself. post_cts.tcl reads the func constraints
# again on the built tree and repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# A diode beside each SRAM input (post_cts.tcl). On route-8's placement it
# cleared the stricter antenna deck's SRAM gates. It needs the touch-up's own
# feed of the ADC test mux, without which clk_group0's shift port skew read
# 0.617 ns (runs/feed_trial.rst).
export SRAM_DIODES ?= 1
export HOLD_SLACK_MARGIN = 0.04

# Sign-off extracts about a fifth more capacitance on long nets than the
# flow's estimates, so slew and capacitance are repaired with that margin.
export CAP_MARGIN = 25
export SLEW_MARGIN = 25

# GLOBAL ROUTE
# Antennas are repaired after detailed routing. Diodes and jumpers added at
# global route, with timing repaired again around them, sent some nets on
# detours that read up to 337 fF and cost 3 ns of setup.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl

# ROUTED DATABASE REPAIR
# route_eco.tcl repairs func timing on extracted parasitics, whose capacitance
# is scaled for each corner as sign-off scales its extraction (resistance
# stays nominal), and times every mode before and after. Legalization frees
# the locked cells around a failing cell within each radius in turn (um).
export ECO_RC_FACTORS = slow 1.12 fast 0.88
# The placement estimates of the nets that a repair changes are scaled by
# this factor on top of the corner's, between the median (1.14) and the 90th
# percentile (1.43) of extraction over estimate on route-9's nets over 40 fF.
export ECO_ESTIMATE_FACTOR = 1.3
export ECO_REPORT_SDCS = $(addprefix $(PROJECT_DIR)/constraints/,func.sdc capture.sdc shift.sdc)
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_AREA_LIMIT = 8

# Once rerouted, hold came out up to 0.05 ns worse than its estimate, so hold
# is repaired with a margin of 0.1 ns. Scan inputs that miss hold in the test
# modes get delay cells, counted at 0.24 ns each at fast and 0.7 ns at slow
# (the cell's least and a loaded delay in the kit's Liberty).
export ECO_HOLD_MARGIN = 0.1
export ECO_SCAN_HOLD_SDCS = $(addprefix $(PROJECT_DIR)/constraints/,capture.sdc shift.sdc)
export ECO_SCAN_HOLD_TCL = $(PROJECT_DIR)/flow/scripts/scan_hold_list.tcl
export ECO_SCAN_DELAY_CELL = sg13g2_dlygate4sd3_1
export ECO_SCAN_DELAY_FAST = 0.24
export ECO_SCAN_DELAY_SLOW = 0.7
export ECO_UNLOCK_RADII = 10 25 50 100
export ECO_ANTENNA_BUFFER = sg13g2_buf_8

# DETAILED ROUTE
export PRE_FILLCELL_TCL = $(FLOW_DIR)/scripts/reserved_pads.tcl
# Only plain fill cells are used, since the kit's decap cells break Metal1
# spacing (M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
