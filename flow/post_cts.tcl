# Timing repair on the built tree
# SDC_FILE is gone by this stage, so the flow passes the path as MPI_SDC. The port
# budgets are read again so that they count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(MPI_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
