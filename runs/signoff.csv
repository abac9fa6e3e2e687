name,figure,value
tfa,bench_accumulate_cycles,4096
tfa,bench_stream_ns,40986
tfa,cell_area_um2,783866
tfa,core_area_um2,7.08028e+06
tfa,die_area_um2,7.19473e+06
tfa,excepted_endpoints,526
tfa,exceptions,58
tfa,hold_slack_ns,0.027453
tfa,max_delays_ns,30
tfa,period_ns,10
tfa,power_mw,28.9016
tfa,setup_slack_ns,1.03413
tfa,synth_cells,27576
tfa,timed_endpoints,36786
tfa,wire_length_um,3.1616e+06
tfa-eco,bench_accumulate_cycles,4096
tfa-eco,bench_stream_ns,40986
tfa-eco,cell_area_um2,878315
tfa-eco,core_area_um2,7.08028e+06
tfa-eco,die_area_um2,7.19473e+06
tfa-eco,excepted_endpoints,526
tfa-eco,exceptions,58
tfa-eco,hold_slack_ns,0.02685
tfa-eco,max_delays_ns,30
tfa-eco,period_ns,10
tfa-eco,power_mw,38.333
tfa-eco,setup_slack_ns,1.27736
tfa-eco,synth_cells,39941
tfa-eco,timed_endpoints,36614
tfa-eco,wire_length_um,3.63646e+06
