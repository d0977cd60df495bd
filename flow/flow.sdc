# mpi_engine, functional mode as the flow optimizes it
# Sign-off reads constraints/func.sdc as it stands. The flow reads it too, then frees the
# test controls and times the scan ports, so that repair sees the shift paths: their hold
# is fixed with the functional paths, and scan_en gets a buffer tree. Shift mode itself
# is only timed at sign-off.
source $::env(MPI_FUNC_SDC)

# Test controls
unset_case_analysis [get_ports {scan_en scan_mode}]

set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival pclk]
set_input_delay {*}$core_edge -max 2.2 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_mode}]

# Scan ports
# func.sdc bounds them at 8 ns. The delays add a hold check, a quarter of the period
# before the chains' first and after their last flops.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 2.2 $core_chain_inputs
set_input_delay {*}$core_edge -min 0.0 $core_chain_inputs
# Only the -min delays are the flow's own: sign-off bounds scan_out at 8 ns in functional
# mode and gives it a quarter of the 40 ns period in shift mode, so a -max of 2.2 ns here
# would only hold the clock tree stage's setup repair on a chain end that sign-off passes
# with over 2 ns to spare.
set_output_delay {*}$core_edge -max 0.0 $core_chain_outputs
set_output_delay {*}$core_edge -min 0.0 $core_chain_outputs
set_input_delay {*}$bus_edge -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_edge -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[8]}]

# Test controls into the bus clock's flops
# scan_en and scan_mode have a core clock budget above, so their paths to pclk's flops fall
# under func.sdc's 8 ns bound between the clocks. Sign-off holds both low in functional mode
# and times shift mode at a 40 ns period with a quarter of it for the input. The flow
# bounds these paths at 16 ns instead: with 8 ns the scan enable's tree to the bridge set
# the clock tree stage's worst slack (+0.074 ns against the 0.34 ns margin), and repair
# spent its last 340 iterations there (run record "Partner choice with L: layout").
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]

# Decision cycle, again after the floorplan's scan flops replace its registers
source $::env(MPI_DECISION_SDC)
