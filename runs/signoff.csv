name,figure,value
fsa,bench_drain_cycles,1052
fsa,bench_fill_cycles,512
fsa,cell_area_um2,958529
fsa,core_area_um2,3.78052e+06
fsa,die_area_um2,3.89018e+06
fsa,excepted_endpoints,940
fsa,exceptions,32
fsa,hold_slack_ns,0.061626
fsa,max_delays_ns,58.695
fsa,period_ns,8.695
fsa,power_mw,75.8965
fsa,setup_slack_ns,0.819898
fsa,synth_cells,33929
fsa,timed_endpoints,43156
fsa,wire_length_um,3.04618e+06
