name,figure,value
srg,bench_fifo_wait_max_cycles,7
srg,bench_pin_to_write_max_cycles,18
srg,bench_upstream_beats_per_cycle,1
srg,cell_area_um2,15472.8
srg,core_area_um2,51030.3
srg,die_area_um2,52031.4
srg,excepted_endpoints,8
srg,exceptions,8
srg,hold_slack_ns,-0.002946
srg,max_delays_ns,13
srg,period_ns,1
srg,setup_slack_ns,0.023192
srg,synth_cells,79922
srg,timed_endpoints,90720
srg,wire_length_um,772911
