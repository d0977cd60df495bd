source [file join [file dirname [info script]] scan.tcl]

# n_P nets kept by pre_floorplan.tcl
unset_dont_touch $::partner_nets

# Scan flops
# The swap creates the flops anew, which drops the SDC's exceptions on them, so the
# decision cycle's bound is set again.
replace_scan_flops
source $::env(MPI_DECISION_SDC)
