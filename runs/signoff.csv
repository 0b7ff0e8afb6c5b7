name,figure,value
simoom_tl,bench_cycles,4299
simoom_tl,bench_rx_latency_cycles,9
simoom_tl,bench_rx_lines_per_kcycle,1000
simoom_tl,bench_steady_end_ns,4238
simoom_tl,bench_steady_start_ns,1238
simoom_tl,bench_tx_latency_cycles,8
simoom_tl,bench_tx_lines_per_kcycle,1000
simoom_tl,cell_area_um2,23490.8
simoom_tl,core_area_um2,315186
simoom_tl,die_area_um2,317898
simoom_tl,synth_cells,84879
simoom_tl,wire_length_um,7.68972e+06
stl_bank,bench_cycles,4299
stl_bank,bench_rx_latency_cycles,9
stl_bank,bench_rx_lines_per_kcycle,1000
stl_bank,bench_steady_end_ns,4238
stl_bank,bench_steady_start_ns,1238
stl_bank,bench_tx_latency_cycles,8
stl_bank,bench_tx_lines_per_kcycle,1000
stl_bank,cell_area_um2,3595.63
stl_bank,core_area_um2,18008.7
stl_bank,die_area_um2,18760
stl_bank,excepted_endpoints,0
stl_bank,exceptions,2
stl_bank,hold_slack_ns,0.00672
stl_bank,period_ns,1
stl_bank,power_mw,59.3695
stl_bank,setup_slack_ns,0.041156
stl_bank,synth_cells,19726
stl_bank,timed_endpoints,18716
stl_bank,wire_length_um,318886
