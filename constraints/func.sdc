# mpi_engine, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.6 [get_clocks pclk]

# Test controls
# Functional mode holds scan_en and scan_mode low: every scan mux selects its data
# input and the reset synchronizers are in use.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Stream input
set core_edge [at_mean_arrival clk]
set stream_inputs [get_ports {in_valid in_sof in_eol in_data[*]}]
set_input_delay {*}$core_edge -max 3.9 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs

# Depth output
set depth_outputs [get_ports {out_valid out_sof out_eol out_depth[*] out_conf[*] out_class[*]}]
set_output_delay {*}$core_edge -max 3.5 $depth_outputs
set_output_delay {*}$core_edge -min 0.0 $depth_outputs

# APB
set bus_edge [at_mean_arrival pclk]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus_edge -max 10.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 10.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# Scan ports
# With scan_en low the chains' ends carry no data, so they get a bound instead of a
# budget. Shift mode times them.
set_max_delay 8.0 -from [get_ports {scan_in[*]}]
set_max_delay 8.0 -to [get_ports {scan_out[*]}]

# Resets
# rst_n and presetn are asserted at any time and only released through the reset
# synchronizers, so they get a bound just under one core period instead of a budget, and no
# removal check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Register crossing
# br_req, br_addr, br_wdata and br_write into the core, and core_ack, core_rdata, core_error
# and core_ready back to the bridge, are sampled behind two-flop synchronizers or held
# while they are sampled. A bound just under one core period keeps them ahead of the handshake.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no fixed edge to be checked against.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
