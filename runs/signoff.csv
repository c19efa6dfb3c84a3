name,figure,value
tre_engine,bench_ack_rate_mps,805.67
tre_engine,bench_latency_cycles,16
tre_engine,bench_release_rate_mps,805.67
tre_engine,cell_area_um2,21225.7
tre_engine,core_area_um2,37120.1
tre_engine,die_area_um2,38837.5
tre_engine,excepted_endpoints,344
tre_engine,exceptions,15
tre_engine,hold_slack_ns,0.010208
tre_engine,max_delays_ns,1.2412
tre_engine,period_ns,1.2412
tre_engine,power_mw,118.789
tre_engine,setup_slack_ns,0.003146
tre_engine,synth_cells,165823
tre_engine,timed_endpoints,76198
tre_engine,wire_length_um,1.04038e+06
