name,figure,value
ollerton_eca,bench_readout_latency,4
ollerton_eca,bench_regressor_cycles,11
ollerton_eca,bench_solve_cycles,6849
ollerton_eca,cell_area_um2,681351
ollerton_eca,core_area_um2,3.6949e+06
ollerton_eca,die_area_um2,3.73796e+06
ollerton_eca,excepted_endpoints,4430
ollerton_eca,exceptions,10
ollerton_eca,hold_slack_ns,-0.575124
ollerton_eca,max_delays_ns,62
ollerton_eca,period_ns,12.207
ollerton_eca,power_mw,158.056
ollerton_eca,setup_slack_ns,-4.74366
ollerton_eca,synth_cells,57068
ollerton_eca,timed_endpoints,43190
ollerton_eca,wire_length_um,4.38053e+06
