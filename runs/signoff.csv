name,figure,value
srg,bench_fifo_wait_max_cycles,11
srg,bench_pin_to_write_max_cycles,19
srg,bench_upstream_beats_per_cycle,1
srg,bench_word_write_max_cycles,8
srg,cell_area_um2,14832.5
srg,core_area_um2,48318.5
srg,die_area_um2,49292.5
srg,excepted_endpoints,8
srg,exceptions,7
srg,hold_slack_ns,0.000933
srg,max_delays_ns,13
srg,period_ns,1
srg,power_mw,55.1626
srg,setup_slack_ns,0.018974
srg,synth_cells,74128
srg,timed_endpoints,104082
srg,wire_length_um,795941
