# mpi_engine, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.6 [get_clocks pclk]

# Test controls
# Shift holds scan_en and scan_mode high: the scan muxes select scan_in, every clock
# gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan ports, a quarter of the period
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival pclk]
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 10.0 $core_chain_inputs
set_input_delay {*}$core_edge -min 0.0 $core_chain_inputs
set_output_delay {*}$core_edge -max 10.0 $core_chain_outputs
set_output_delay {*}$core_edge -min 0.0 $core_chain_outputs
set_input_delay {*}$bus_edge -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_edge -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[8]}]

# Functional ports
# Every flop loads its scan input in shift mode, so the stream and APB ports carry
# nothing. They get a bound instead of a budget.
set_max_delay 8.0 -from [get_ports {in_valid in_sof in_eol in_data[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_max_delay 8.0 -to [get_ports {out_valid out_sof out_eol out_depth[*] out_conf[*] out_class[*] apb_prdata[*] apb_pready apb_pslverr}]

# Resets
# With the synchronizers bypassed, rst_n and presetn clear every flop directly. They keep
# the functional bound and, being asynchronous to both clocks, no removal check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Register crossing
# The bridge and the core stay on unrelated tester clocks, and the crossing flops still
# sit behind synchronizers, so the functional bound carries over.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no fixed edge to be checked against.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
