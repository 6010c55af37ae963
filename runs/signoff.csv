name,figure,value
alfreton_cte,bench_cycles,4371
alfreton_cte,bench_flit_rate_pct,100
alfreton_cte,bench_record_latency_cycles,11
alfreton_cte,cell_area_um2,8829.88
alfreton_cte,core_area_um2,17859.9
alfreton_cte,die_area_um2,18478.1
alfreton_cte,excepted_endpoints,468
alfreton_cte,exceptions,12
alfreton_cte,hold_slack_ns,0.007682
alfreton_cte,max_delays_ns,0.941
alfreton_cte,period_ns,0.941
alfreton_cte,power_mw,125.348
alfreton_cte,setup_slack_ns,0.136769
alfreton_cte,synth_cells,45045
alfreton_cte,timed_endpoints,45536
alfreton_cte,wire_length_um,504232
alfreton_cte_1200,bench_cycles,4372
alfreton_cte_1200,bench_flit_rate_pct,100
alfreton_cte_1200,bench_record_latency_cycles,10
alfreton_cte_1200,cell_area_um2,8829.88
alfreton_cte_1200,core_area_um2,17859.9
alfreton_cte_1200,die_area_um2,18478.1
alfreton_cte_1200,excepted_endpoints,468
alfreton_cte_1200,exceptions,12
alfreton_cte_1200,hold_slack_ns,0.007682
alfreton_cte_1200,max_delays_ns,0.833
alfreton_cte_1200,period_ns,0.833
alfreton_cte_1200,power_mw,141.216
alfreton_cte_1200,setup_slack_ns,0.02877
alfreton_cte_1200,synth_cells,45045
alfreton_cte_1200,timed_endpoints,45536
alfreton_cte_1200,wire_length_um,504232
alfreton_cte_eco1,bench_cycles,4371
alfreton_cte_eco1,bench_flit_rate_pct,100
alfreton_cte_eco1,bench_record_latency_cycles,11
alfreton_cte_eco1,cell_area_um2,8491.36
alfreton_cte_eco1,core_area_um2,17859.9
alfreton_cte_eco1,die_area_um2,18478.1
alfreton_cte_eco1,excepted_endpoints,456
alfreton_cte_eco1,exceptions,12
alfreton_cte_eco1,hold_slack_ns,0.008223
alfreton_cte_eco1,max_delays_ns,0.941
alfreton_cte_eco1,period_ns,0.941
alfreton_cte_eco1,power_mw,124.316
alfreton_cte_eco1,setup_slack_ns,0.013705
alfreton_cte_eco1,synth_cells,43760
alfreton_cte_eco1,timed_endpoints,44456
alfreton_cte_eco1,wire_length_um,505823
alfreton_cte_eco2,bench_cycles,4371
alfreton_cte_eco2,bench_flit_rate_pct,100
alfreton_cte_eco2,bench_record_latency_cycles,11
alfreton_cte_eco2,cell_area_um2,8698.49
alfreton_cte_eco2,core_area_um2,17859.9
alfreton_cte_eco2,die_area_um2,18478.1
alfreton_cte_eco2,excepted_endpoints,468
alfreton_cte_eco2,exceptions,12
alfreton_cte_eco2,hold_slack_ns,0.007437
alfreton_cte_eco2,max_delays_ns,0.941
alfreton_cte_eco2,period_ns,0.941
alfreton_cte_eco2,power_mw,125.099
alfreton_cte_eco2,setup_slack_ns,0.026406
alfreton_cte_eco2,synth_cells,44334
alfreton_cte_eco2,timed_endpoints,44726
alfreton_cte_eco2,wire_length_um,502215
