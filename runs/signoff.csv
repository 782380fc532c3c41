name,figure,value
npml,bench_metric_to_update_cycles,21
npml,bench_metrics_per_cycle,1
npml,bench_sample_to_metric_cycles,16
npml,bench_sustained_end_ns,24774
npml,bench_sustained_start_ns,21135
npml,cell_area_um2,12987
npml,core_area_um2,32640.7
npml,die_area_um2,34263.6
npml,excepted_endpoints,96
npml,exceptions,11
npml,hold_slack_ns,0.003073
npml,max_delays_ns,0.909
npml,period_ns,0.909
npml,power_mw,50.3974
npml,setup_slack_ns,0.013879
npml,synth_cells,91182
npml,timed_endpoints,57498
npml,wire_length_um,527150
