name,figure,value
ptt_tile,bench_cycles_per_event,51
ptt_tile,cell_area_um2,5780.15
ptt_tile,core_area_um2,9291.98
ptt_tile,die_area_um2,9551.39
ptt_tile,excepted_endpoints,0
ptt_tile,exceptions,3
ptt_tile,hold_slack_ns,0.005792
ptt_tile,period_ns,0.891
ptt_tile,power_mw,9.88769
ptt_tile,setup_slack_ns,0.001086
ptt_tile,synth_cells,39370
ptt_tile,timed_endpoints,23409
ptt_tile,wire_length_um,212483
ptt_top,bench_cycles_per_event,51
ptt_top,cell_area_um2,15249.6
ptt_top,core_area_um2,289480
ptt_top,die_area_um2,291792
ptt_top,excepted_endpoints,198
ptt_top,exceptions,9
ptt_top,hold_slack_ns,0.000425
ptt_top,max_delays_ns,14.891
ptt_top,period_ns,0.891
ptt_top,power_mw,288.018
ptt_top,setup_slack_ns,-0.036065
ptt_top,synth_cells,72424
ptt_top,timed_endpoints,103378
ptt_top,wire_length_um,1.57375e+06
