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
set_output_delay {*}$core_edge -max 2.2 $core_chain_outputs
set_output_delay {*}$core_edge -min 0.0 $core_chain_outputs
set_input_delay {*}$bus_edge -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_edge -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[8]}]
