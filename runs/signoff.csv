name,figure,value
srg,bench_fifo_wait_max_cycles,11
srg,bench_pin_to_write_max_cycles,22
srg,bench_upstream_beats_per_cycle,1
srg,cell_area_um2,14507.1
srg,core_area_um2,48318.5
srg,die_area_um2,49292.5
srg,excepted_endpoints,8
srg,exceptions,8
srg,hold_slack_ns,0.000363
srg,max_delays_ns,13
srg,period_ns,1
srg,power_mw,53.7
srg,setup_slack_ns,0.010757
srg,synth_cells,71558
srg,timed_endpoints,83212
srg,wire_length_um,746590
