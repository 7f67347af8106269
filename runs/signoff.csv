name,figure,value
amphibole_trig,bench_saturated_events_per_cycle,2
amphibole_trig,bench_trigger_latency_cycles,14
amphibole_trig,bench_workload_from_ns,3154
amphibole_trig,bench_workload_to_ns,6816
amphibole_trig,cell_area_um2,6167.5
amphibole_trig,core_area_um2,77955.2
amphibole_trig,die_area_um2,79352.5
amphibole_trig,excepted_endpoints,828
amphibole_trig,exceptions,12
amphibole_trig,hold_slack_ns,0.007126
amphibole_trig,max_delays_ns,10.941
amphibole_trig,period_ns,0.941
amphibole_trig,power_mw,84.9237
amphibole_trig,setup_slack_ns,0.010757
amphibole_trig,synth_cells,44988
amphibole_trig,timed_endpoints,36572
amphibole_trig,wire_length_um,381710
port_tile,bench_cycles,10922
port_tile,bench_tile_event_latency_cycles,6
port_tile,bench_tile_events_per_cycle,0.25
port_tile,cell_area_um2,5072.63
port_tile,core_area_um2,7474
port_tile,die_area_um2,7769.68
port_tile,excepted_endpoints,0
port_tile,exceptions,2
port_tile,hold_slack_ns,0.012646
port_tile,period_ns,0.941
port_tile,power_mw,8.97452
port_tile,setup_slack_ns,0.011756
port_tile,synth_cells,26452
port_tile,timed_endpoints,24286
port_tile,wire_length_um,263636
