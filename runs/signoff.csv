name,figure,value
mpi_engine,bench_cycles_per_pixel,2
mpi_engine,bench_latency_over_line,31
mpi_engine,bench_latency_spread,0
mpi_engine,cell_area_um2,1.85844e+06
mpi_engine,core_area_um2,3.80797e+06
mpi_engine,die_area_um2,3.89884e+06
mpi_engine,excepted_endpoints,1676
mpi_engine,exceptions,18
mpi_engine,hold_slack_ns,0.015296
mpi_engine,max_delays_ns,8
mpi_engine,period_ns,8.695
mpi_engine,power_mw,111.747
mpi_engine,setup_slack_ns,0.023411
mpi_engine,synth_cells,243813
mpi_engine,timed_endpoints,32971
mpi_engine,wire_length_um,5.62648e+06
mpi_engine_eco,bench_cycles_per_pixel,2
mpi_engine_eco,bench_latency_over_line,31
mpi_engine_eco,bench_latency_spread,0
mpi_engine_eco,cell_area_um2,1.85956e+06
mpi_engine_eco,core_area_um2,3.80797e+06
mpi_engine_eco,die_area_um2,3.89884e+06
mpi_engine_eco,excepted_endpoints,1684
mpi_engine_eco,exceptions,18
mpi_engine_eco,hold_slack_ns,0.016223
mpi_engine_eco,max_delays_ns,8
mpi_engine_eco,period_ns,8.695
mpi_engine_eco,power_mw,111.803
mpi_engine_eco,setup_slack_ns,0.0223
mpi_engine_eco,synth_cells,244392
mpi_engine_eco,timed_endpoints,32983
mpi_engine_eco,wire_length_um,5.64249e+06
