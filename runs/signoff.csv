name,figure,value
fsa,bench_drain_cycles,1052
fsa,bench_fill_cycles,512
fsa,cell_area_um2,959291
fsa,core_area_um2,3.78052e+06
fsa,die_area_um2,3.89018e+06
fsa,excepted_endpoints,928
fsa,exceptions,32
fsa,hold_slack_ns,0.067869
fsa,max_delays_ns,58.695
fsa,period_ns,8.695
fsa,power_mw,76.352
fsa,setup_slack_ns,0.896639
fsa,synth_cells,33929
fsa,timed_endpoints,43150
fsa,wire_length_um,3.02099e+06
fsa_eco1,bench_drain_cycles,1052
fsa_eco1,bench_fill_cycles,512
fsa_eco1,cell_area_um2,965620
fsa_eco1,core_area_um2,3.78052e+06
fsa_eco1,die_area_um2,3.89018e+06
fsa_eco1,excepted_endpoints,916
fsa_eco1,exceptions,32
fsa_eco1,hold_slack_ns,0.080019
fsa_eco1,max_delays_ns,58.695
fsa_eco1,period_ns,8.695
fsa_eco1,power_mw,76.3773
fsa_eco1,setup_slack_ns,0.894356
fsa_eco1,synth_cells,34148
fsa_eco1,timed_endpoints,43038
fsa_eco1,wire_length_um,3.0572e+06
