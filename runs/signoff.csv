name,figure,value
ptt_tile,bench_cycles_per_event,51
ptt_tile,cell_area_um2,5780.04
ptt_tile,core_area_um2,9291.98
ptt_tile,die_area_um2,9551.39
ptt_tile,excepted_endpoints,0
ptt_tile,exceptions,3
ptt_tile,hold_slack_ns,0.005378
ptt_tile,period_ns,0.891
ptt_tile,power_mw,9.88789
ptt_tile,setup_slack_ns,0.004712
ptt_tile,synth_cells,39370
ptt_tile,timed_endpoints,23409
ptt_tile,wire_length_um,212507
