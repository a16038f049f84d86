name,figure,value
ollerton_eca,cell_area_um2,719795
ollerton_eca,core_area_um2,4.44634e+06
ollerton_eca,die_area_um2,4.49357e+06
ollerton_eca,excepted_endpoints,708
ollerton_eca,exceptions,11
ollerton_eca,hold_slack_ns,0.051218
ollerton_eca,max_delays_ns,12
ollerton_eca,period_ns,12.207
ollerton_eca,setup_slack_ns,-0.054007
ollerton_eca,synth_cells,57823
ollerton_eca,timed_endpoints,41878
ollerton_eca,wire_length_um,4.29433e+06
ollerton_eca_eco,cell_area_um2,720353
ollerton_eca_eco,core_area_um2,4.44634e+06
ollerton_eca_eco,die_area_um2,4.49357e+06
ollerton_eca_eco,excepted_endpoints,708
ollerton_eca_eco,exceptions,11
ollerton_eca_eco,hold_slack_ns,0.053488
ollerton_eca_eco,max_delays_ns,12
ollerton_eca_eco,period_ns,12.207
ollerton_eca_eco,setup_slack_ns,-0.29827
ollerton_eca_eco,synth_cells,57823
ollerton_eca_eco,timed_endpoints,41878
ollerton_eca_eco,wire_length_um,4.29453e+06
