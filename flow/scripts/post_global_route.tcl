# SETUP REPAIR ON GLOBAL ROUTES
# Only setup, slew and capacitance are repaired here. Hold repair at this
# stage added buffers on 939 endpoints whose incremental routes overflowed
# (GRT-0232), and the clock routes change again in detailed routing, so hold
# is repaired on the routed database with extracted parasitics
# (route_eco.tcl).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
