# Routing estimate on the placed database, written nowhere but the report
read_db $::env(CONGESTION_ODB)
source $::env(FLOW_DIR)/fastroute.tcl
global_route -verbose -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
