# CLOCK TREE
# The kit's Liberty allows a fanout of 8, on clock nets too, so no leaf buffer
# drives more than 8 sinks and long branches are buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl

# The tree step repairs nothing itself. post_cts.tcl reads the func constraints
# again on the built tree and repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export CTS_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 0.04
