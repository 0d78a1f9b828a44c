name,figure,value
fsa,bench_drain_cycles,1052
fsa,bench_fill_cycles,512
fsa,cell_area_um2,957040
fsa,core_area_um2,3.78052e+06
fsa,die_area_um2,3.89018e+06
fsa,excepted_endpoints,15266
fsa,exceptions,26
fsa,hold_slack_ns,-0.028362
fsa,max_delays_ns,58.695
fsa,period_ns,8.695
fsa,power_mw,76.328
fsa,setup_slack_ns,-0.028186
fsa,synth_cells,43742
fsa,timed_endpoints,45519
fsa,wire_length_um,3.39437e+06
