name,figure,value
tre_engine,bench_ack_rate_mps,805.67
tre_engine,bench_latency_cycles,16
tre_engine,bench_release_rate_mps,805.67
tre_engine,cell_area_um2,20775.9
tre_engine,core_area_um2,37120.1
tre_engine,die_area_um2,38837.5
tre_engine,excepted_endpoints,340
tre_engine,exceptions,16
tre_engine,hold_slack_ns,0.006322
tre_engine,max_delays_ns,1.2412
tre_engine,period_ns,1.2412
tre_engine,power_mw,117.231
tre_engine,setup_slack_ns,0.012007
tre_engine,synth_cells,162902
tre_engine,timed_endpoints,72754
tre_engine,wire_length_um,1.03038e+06
