name,figure,value
flinders_otx,bench_latency,92
flinders_otx,bench_symbol_interval,88
flinders_otx,bench_workload_end_ns,43579
flinders_otx,bench_workload_start_ns,39494
flinders_otx,cell_area_um2,2211.23
flinders_otx,core_area_um2,107976
flinders_otx,die_area_um2,112745
flinders_otx,excepted_endpoints,3906
flinders_otx,exceptions,26
flinders_otx,hold_slack_ns,0.015865
flinders_otx,max_delays_ns,7.727
flinders_otx,multicycles,3
flinders_otx,period_ns,0.909
flinders_otx,power_mw,247.525
flinders_otx,setup_slack_ns,0.024931
flinders_otx,synth_cells,10463
flinders_otx,timed_endpoints,14762
flinders_otx,wire_length_um,269153
otx_chain,bench_latency,92
otx_chain,bench_symbol_interval,88
otx_chain,bench_workload_end_ns,43579
otx_chain,bench_workload_start_ns,39494
otx_chain,cell_area_um2,9227
otx_chain,core_area_um2,17321
otx_chain,die_area_um2,17894.4
otx_chain,excepted_endpoints,0
otx_chain,exceptions,4
otx_chain,hold_slack_ns,0.012392
otx_chain,period_ns,0.909
otx_chain,power_mw,51.2066
otx_chain,setup_slack_ns,0.031462
otx_chain,synth_cells,49827
otx_chain,timed_endpoints,41920
otx_chain,wire_length_um,250926
