# Supply check
check_power_grid -net VDD -floorplanning -error_file $::env(REPORTS_DIR)/2_4_vdd_unconnected.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORTS_DIR)/2_4_vss_unconnected.rpt
