# Electrical and hold repair on global-route parasitics
# Setup repair stops after the clock tree: at global route it ran over 20 minutes
# on the lane products without moving the worst slack.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
