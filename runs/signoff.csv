name,figure,value
ollerton_eca,bench_readout_latency,4
ollerton_eca,bench_regressor_cycles,11
ollerton_eca,bench_solve_cycles,7004
ollerton_eca,cell_area_um2,818631
ollerton_eca,core_area_um2,3.99383e+06
ollerton_eca,die_area_um2,4.03859e+06
ollerton_eca,excepted_endpoints,4210
ollerton_eca,exceptions,10
ollerton_eca,hold_slack_ns,-0.16798
ollerton_eca,max_delays_ns,12
ollerton_eca,period_ns,12.207
ollerton_eca,power_mw,159.904
ollerton_eca,setup_slack_ns,-9.17189
ollerton_eca,synth_cells,101460
ollerton_eca,timed_endpoints,45824
ollerton_eca,wire_length_um,6.0569e+06
