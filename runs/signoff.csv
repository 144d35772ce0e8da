name,figure,value
genzano_dve,bench_hop_cycles,5909
genzano_dve,bench_lanes,2
genzano_dve,bench_sweep_cycles,4254
genzano_dve,cell_area_um2,11639.7
genzano_dve,core_area_um2,43499.3
genzano_dve,die_area_um2,44430.6
genzano_dve,excepted_endpoints,824
genzano_dve,exceptions,12
genzano_dve,hold_slack_ns,0.002273
genzano_dve,max_delays_ns,0.7407
genzano_dve,period_ns,0.7407
genzano_dve,power_mw,106.284
genzano_dve,setup_slack_ns,0.023287
genzano_dve,sweep_fill_cycles,158
genzano_dve,synth_cells,66265
genzano_dve,timed_endpoints,60824
genzano_dve,wire_length_um,435445
genzano_dve_recovered,bench_hop_cycles,5909
genzano_dve_recovered,bench_lanes,2
genzano_dve_recovered,bench_sweep_cycles,4254
genzano_dve_recovered,cell_area_um2,11639.7
genzano_dve_recovered,core_area_um2,43499.3
genzano_dve_recovered,die_area_um2,44430.6
genzano_dve_recovered,excepted_endpoints,824
genzano_dve_recovered,exceptions,12
genzano_dve_recovered,hold_slack_ns,0.002273
genzano_dve_recovered,max_delays_ns,0.7407
genzano_dve_recovered,period_ns,0.7407
genzano_dve_recovered,power_mw,105.955
genzano_dve_recovered,setup_slack_ns,0.017213
genzano_dve_recovered,sweep_fill_cycles,158
genzano_dve_recovered,synth_cells,66265
genzano_dve_recovered,timed_endpoints,60824
genzano_dve_recovered,wire_length_um,435445
