source [file join [file dirname [info script]] scan.tcl]

# Scan flops
replace_scan_flops
