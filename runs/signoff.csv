name,figure,value
mpi_engine,bench_cycles_per_pixel,2
mpi_engine,bench_latency_over_line,31
mpi_engine,bench_latency_spread,0
mpi_engine,cell_area_um2,1.41901e+06
mpi_engine,core_area_um2,3.80797e+06
mpi_engine,die_area_um2,3.89884e+06
mpi_engine,excepted_endpoints,1673
mpi_engine,exceptions,18
mpi_engine,hold_slack_ns,-0.063869
mpi_engine,max_delays_ns,8
mpi_engine,period_ns,8.695
mpi_engine,power_mw,87.6172
mpi_engine,setup_slack_ns,-0.542292
mpi_engine,synth_cells,184316
mpi_engine,timed_endpoints,26238
mpi_engine,wire_length_um,4.04068e+06
