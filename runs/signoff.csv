name,figure,value
mpi_engine,bench_cycles_per_pixel,2
mpi_engine,bench_latency_over_line,31
mpi_engine,bench_latency_spread,0
mpi_engine,cell_area_um2,1.41853e+06
mpi_engine,core_area_um2,3.80797e+06
mpi_engine,die_area_um2,3.89884e+06
mpi_engine,excepted_endpoints,1677
mpi_engine,exceptions,18
mpi_engine,hold_slack_ns,0.000807
mpi_engine,max_delays_ns,8
mpi_engine,period_ns,8.695
mpi_engine,power_mw,86.5762
mpi_engine,setup_slack_ns,0.134322
mpi_engine,synth_cells,186291
mpi_engine,timed_endpoints,25938
mpi_engine,wire_length_um,4.08424e+06
mpi_engine_eco,bench_cycles_per_pixel,2
mpi_engine_eco,bench_latency_over_line,31
mpi_engine_eco,bench_latency_spread,0
mpi_engine_eco,cell_area_um2,1.41959e+06
mpi_engine_eco,core_area_um2,3.80797e+06
mpi_engine_eco,die_area_um2,3.89884e+06
mpi_engine_eco,excepted_endpoints,1685
mpi_engine_eco,exceptions,18
mpi_engine_eco,hold_slack_ns,0.000339
mpi_engine_eco,max_delays_ns,8
mpi_engine_eco,period_ns,8.695
mpi_engine_eco,power_mw,86.6111
mpi_engine_eco,setup_slack_ns,0.133853
mpi_engine_eco,synth_cells,186495
mpi_engine_eco,timed_endpoints,25950
mpi_engine_eco,wire_length_um,4.08801e+06
