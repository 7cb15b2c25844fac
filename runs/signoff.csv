name,figure,value
sorata_upsr,bench_fabric_beats_per_frame,9720
sorata_upsr,bench_load_from_ns,376027
sorata_upsr,bench_load_to_ns,501017
sorata_upsr,cell_area_um2,994964
sorata_upsr,core_area_um2,8.61371e+06
sorata_upsr,die_area_um2,8.61371e+06
sorata_upsr,excepted_endpoints,30257
sorata_upsr,exceptions,45
sorata_upsr,hold_slack_ns,0.099386
sorata_upsr,max_delays_ns,40.208
sorata_upsr,period_ns,7.348
sorata_upsr,power_mw,204.985
sorata_upsr,setup_slack_ns,0.371223
sorata_upsr,synth_cells,40029
sorata_upsr,timed_endpoints,46351
sorata_upsr,wire_length_um,3.86404e+06
upsr_port,bench_fabric_beats_per_frame,9720
upsr_port,bench_load_from_ns,376027
upsr_port,bench_load_to_ns,501017
upsr_port,cell_area_um2,671633
upsr_port,core_area_um2,1.56493e+06
upsr_port,die_area_um2,1.62119e+06
upsr_port,excepted_endpoints,20940
upsr_port,exceptions,15
upsr_port,hold_slack_ns,0.06037
upsr_port,max_delays_ns,20.208
upsr_port,period_ns,7.348
upsr_port,power_mw,32.882
upsr_port,setup_slack_ns,0.27387
upsr_port,synth_cells,17481
upsr_port,timed_endpoints,54582
upsr_port,wire_length_um,1.68922e+06
