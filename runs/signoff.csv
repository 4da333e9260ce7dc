name,figure,value
pinios_cpr,bench_lane_samples_per_cycle,0.75
pinios_cpr,bench_latency_cycles,338
pinios_cpr,cell_area_um2,16452.2
pinios_cpr,core_area_um2,30065
pinios_cpr,die_area_um2,31672.7
pinios_cpr,excepted_endpoints,260
pinios_cpr,exceptions,14
pinios_cpr,hold_slack_ns,0.002876
pinios_cpr,max_delays_ns,0.8889
pinios_cpr,period_ns,0.8889
pinios_cpr,power_mw,76.3224
pinios_cpr,setup_slack_ns,0.016144
pinios_cpr,synth_cells,113354
pinios_cpr,timed_endpoints,58432
pinios_cpr,wire_length_um,406712
pinios_cpr-revb,bench_lane_samples_per_cycle,0.75
pinios_cpr-revb,bench_latency_cycles,338
pinios_cpr-revb,cell_area_um2,16452.2
pinios_cpr-revb,core_area_um2,30065
pinios_cpr-revb,die_area_um2,31672.7
pinios_cpr-revb,excepted_endpoints,268
pinios_cpr-revb,exceptions,14
pinios_cpr-revb,hold_slack_ns,0.003305
pinios_cpr-revb,max_delays_ns,0.8889
pinios_cpr-revb,period_ns,0.8889
pinios_cpr-revb,power_mw,76.3575
pinios_cpr-revb,setup_slack_ns,0.016144
pinios_cpr-revb,synth_cells,115204
pinios_cpr-revb,timed_endpoints,58480
pinios_cpr-revb,wire_length_um,408744
