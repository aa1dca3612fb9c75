name,figure,value
prefetch_coordinator,bench_cycles,5748
prefetch_coordinator,bench_issue_rate_pct,100
prefetch_coordinator,bench_latency_cycles,8
prefetch_coordinator,cell_area_um2,8093.24
prefetch_coordinator,core_area_um2,56804.3
prefetch_coordinator,die_area_um2,58890.8
prefetch_coordinator,excepted_endpoints,1500
prefetch_coordinator,exceptions,10
prefetch_coordinator,hold_slack_ns,0.004383
prefetch_coordinator,max_delays_ns,15.361
prefetch_coordinator,period_ns,1.111
prefetch_coordinator,power_mw,92.2828
prefetch_coordinator,setup_slack_ns,-0.097934
prefetch_coordinator,synth_cells,55641
prefetch_coordinator,timed_endpoints,33180
prefetch_coordinator,wire_length_um,527195
prefetch_coordinator_eco,bench_cycles,5748
prefetch_coordinator_eco,bench_issue_rate_pct,100
prefetch_coordinator_eco,bench_latency_cycles,8
prefetch_coordinator_eco,cell_area_um2,8094.03
prefetch_coordinator_eco,core_area_um2,56804.3
prefetch_coordinator_eco,die_area_um2,58890.8
prefetch_coordinator_eco,excepted_endpoints,1500
prefetch_coordinator_eco,exceptions,10
prefetch_coordinator_eco,hold_slack_ns,0.004383
prefetch_coordinator_eco,max_delays_ns,15.361
prefetch_coordinator_eco,period_ns,1.111
prefetch_coordinator_eco,power_mw,92.2848
prefetch_coordinator_eco,setup_slack_ns,0.016188
prefetch_coordinator_eco,synth_cells,55676
prefetch_coordinator_eco,timed_endpoints,33180
prefetch_coordinator_eco,wire_length_um,527478
