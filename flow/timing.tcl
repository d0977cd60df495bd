# Placed timing at the slow corner
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
