name,figure,value
tmon,bench_cycles,5181
tmon,bench_sustained_pct,100
tmon,cell_area_um2,18108.5
tmon,core_area_um2,39317
tmon,die_area_um2,41313.9
tmon,excepted_endpoints,66318
tmon,exceptions,53
tmon,hold_slack_ns,0.004889
tmon,max_delays_ns,1.176
tmon,period_ns,1.176
tmon,power_mw,130.154
tmon,setup_slack_ns,0.022987
tmon,synth_cells,120843
tmon,timed_endpoints,176638
tmon,wire_length_um,659683
tmon-reconnect,bench_cycles,5178
tmon-reconnect,bench_sustained_pct,100
tmon-reconnect,cell_area_um2,17734.3
tmon-reconnect,core_area_um2,39317
tmon-reconnect,die_area_um2,41313.9
tmon-reconnect,excepted_endpoints,66018
tmon-reconnect,exceptions,53
tmon-reconnect,hold_slack_ns,0.005174
tmon-reconnect,max_delays_ns,1.176
tmon-reconnect,period_ns,1.176
tmon-reconnect,power_mw,129.095
tmon-reconnect,setup_slack_ns,0.033672
tmon-reconnect,synth_cells,117950
tmon-reconnect,timed_endpoints,171574
tmon-reconnect,wire_length_um,647988
